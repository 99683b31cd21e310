# ----------------------------------------------------------------------------
# model_waivers.txt  Known model and flat timing differences, revision 1.5
# ----------------------------------------------------------------------------

# The first gate behind this port, after its input and hold buffers, is an
# AO32 whose A2 and A3 share the port's net.  The extraction's timer takes
# the two inputs as switching together, so the model's hold arc is early and
# the model pessimistic, as for the derivative's s_axi_araddr[10].
s_axi_wstrb[1]  hold  slow  12  AO32 with A2 and A3 on one net behind the port, timed as switching together by the extraction
s_axi_wstrb[1]  hold  fast   9  AO32 with A2 and A3 on one net behind the port, timed as switching together by the extraction

# Each of these ports is driven by a spare gate that joins its pix_out flop
# and a clamp flag flop.  The extracted model keeps one arc from clk for the
# two launching flops, taking the earlier for hold and the later for setup,
# so it is pessimistic against flat timing.  Each bound is the difference of
# run r25 rounded up, plus 2 ps.
pix_out_c[0]  setup slow   7  clamp gate joins the pix_out flop and a flag flop on one arc
pix_out_c[0]  hold  slow  11  clamp gate joins the pix_out flop and a flag flop on one arc
pix_out_c[3]  hold  slow  10  clamp gate joins the pix_out flop and a flag flop on one arc
pix_out_c[4]  setup slow   7  clamp gate joins the pix_out flop and a flag flop on one arc
pix_out_c[4]  hold  slow  14  clamp gate joins the pix_out flop and a flag flop on one arc
pix_out_y[1]  hold  slow   9  clamp gate joins the pix_out flop and a flag flop on one arc
pix_out_y[2]  setup slow  13  clamp gate joins the pix_out flop and a flag flop on one arc
pix_out_y[2]  hold  slow  23  clamp gate joins the pix_out flop and a flag flop on one arc
pix_out_y[3]  hold  slow  10  clamp gate joins the pix_out flop and a flag flop on one arc
pix_out_y[5]  hold  slow  16  clamp gate joins the pix_out flop and a flag flop on one arc
pix_out_y[7]  hold  slow  17  clamp gate joins the pix_out flop and a flag flop on one arc
pix_out_c[0]  hold  fast   8  clamp gate joins the pix_out flop and a flag flop on one arc
pix_out_c[3]  hold  fast  10  clamp gate joins the pix_out flop and a flag flop on one arc
pix_out_c[4]  hold  fast   9  clamp gate joins the pix_out flop and a flag flop on one arc
pix_out_y[1]  hold  fast   6  clamp gate joins the pix_out flop and a flag flop on one arc
pix_out_y[2]  setup fast   6  clamp gate joins the pix_out flop and a flag flop on one arc
pix_out_y[2]  hold  fast  12  clamp gate joins the pix_out flop and a flag flop on one arc
pix_out_y[3]  hold  fast   6  clamp gate joins the pix_out flop and a flag flop on one arc
pix_out_y[5]  hold  fast  10  clamp gate joins the pix_out flop and a flag flop on one arc
pix_out_y[7]  hold  fast  10  clamp gate joins the pix_out flop and a flag flop on one arc

# The read response takes this port through the spare OA21 of the AXI slave
# mend, whose A1 and A2 share the flop's old D net.  The extraction's timer
# takes the two inputs as switching together.
s_axi_rready    hold  slow   5  OA21 with A1 and A2 on one net at the read response flop, timed as switching together by the extraction
