# ----------------------------------------------------------------------------
# model_waivers.txt  Known model and flat timing differences, revision 1.1
# ----------------------------------------------------------------------------

# The read and write responses take these ports through the AND2 of the AXI
# slave mend ahead of their flops.  The model's setup arcs come out earlier
# than flat timing by slightly more than the other AXI inputs' (up to 2.6 ps
# in release 1.0), so the model is pessimistic.
s_axi_bready  setup  slow  5  input arc through the mend's AND2 at the write response flop
s_axi_rready  setup  slow  5  input arc through the mend's AND2 at the read response flop
