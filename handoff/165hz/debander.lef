# debander abstract written by flow/abstract.tcl from run r26, commit 5b8895520f
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

UNITS
  DATABASE MICRONS 1000 ;
END UNITS

MACRO debander
  CLASS BLOCK ;
  FOREIGN debander 0 0 ;
  ORIGIN 0 0 ;
  SIZE 659.286 BY 222.750 ;
  PIN clk
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M5 ;
        RECT 329.616 0.000 329.640 0.084 ;
    END
  END clk
  PIN pix_in_c[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 110.976 0.084 111.000 ;
    END
  END pix_in_c[0]
  PIN pix_in_c[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 111.360 0.084 111.384 ;
    END
  END pix_in_c[1]
  PIN pix_in_c[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 111.744 0.084 111.768 ;
    END
  END pix_in_c[2]
  PIN pix_in_c[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 112.128 0.084 112.152 ;
    END
  END pix_in_c[3]
  PIN pix_in_c[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 112.512 0.084 112.536 ;
    END
  END pix_in_c[4]
  PIN pix_in_c[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 112.896 0.084 112.920 ;
    END
  END pix_in_c[5]
  PIN pix_in_c[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 113.280 0.084 113.304 ;
    END
  END pix_in_c[6]
  PIN pix_in_c[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 113.664 0.084 113.688 ;
    END
  END pix_in_c[7]
  PIN pix_in_c[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 114.048 0.084 114.072 ;
    END
  END pix_in_c[8]
  PIN pix_in_c[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 114.432 0.084 114.456 ;
    END
  END pix_in_c[9]
  PIN pix_in_de
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 114.816 0.084 114.840 ;
    END
  END pix_in_de
  PIN pix_in_frame_start
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 115.584 0.084 115.608 ;
    END
  END pix_in_frame_start
  PIN pix_in_line_start
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 115.200 0.084 115.224 ;
    END
  END pix_in_line_start
  PIN pix_in_y[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 107.136 0.084 107.160 ;
    END
  END pix_in_y[0]
  PIN pix_in_y[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 107.520 0.084 107.544 ;
    END
  END pix_in_y[1]
  PIN pix_in_y[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 107.904 0.084 107.928 ;
    END
  END pix_in_y[2]
  PIN pix_in_y[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 108.288 0.084 108.312 ;
    END
  END pix_in_y[3]
  PIN pix_in_y[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 108.672 0.084 108.696 ;
    END
  END pix_in_y[4]
  PIN pix_in_y[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 109.056 0.084 109.080 ;
    END
  END pix_in_y[5]
  PIN pix_in_y[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 109.440 0.084 109.464 ;
    END
  END pix_in_y[6]
  PIN pix_in_y[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 109.824 0.084 109.848 ;
    END
  END pix_in_y[7]
  PIN pix_in_y[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 110.208 0.084 110.232 ;
    END
  END pix_in_y[8]
  PIN pix_in_y[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 110.592 0.084 110.616 ;
    END
  END pix_in_y[9]
  PIN pix_out_c[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 659.202 110.976 659.286 111.000 ;
    END
  END pix_out_c[0]
  PIN pix_out_c[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 659.202 111.360 659.286 111.384 ;
    END
  END pix_out_c[1]
  PIN pix_out_c[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 659.202 111.744 659.286 111.768 ;
    END
  END pix_out_c[2]
  PIN pix_out_c[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 659.202 112.128 659.286 112.152 ;
    END
  END pix_out_c[3]
  PIN pix_out_c[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 659.202 112.512 659.286 112.536 ;
    END
  END pix_out_c[4]
  PIN pix_out_c[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 659.202 112.896 659.286 112.920 ;
    END
  END pix_out_c[5]
  PIN pix_out_c[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 659.202 113.280 659.286 113.304 ;
    END
  END pix_out_c[6]
  PIN pix_out_c[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 659.202 113.664 659.286 113.688 ;
    END
  END pix_out_c[7]
  PIN pix_out_c[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 659.202 114.048 659.286 114.072 ;
    END
  END pix_out_c[8]
  PIN pix_out_c[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 659.202 114.432 659.286 114.456 ;
    END
  END pix_out_c[9]
  PIN pix_out_c[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 659.202 114.816 659.286 114.840 ;
    END
  END pix_out_c[10]
  PIN pix_out_c[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 659.202 115.200 659.286 115.224 ;
    END
  END pix_out_c[11]
  PIN pix_out_de
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 659.202 115.584 659.286 115.608 ;
    END
  END pix_out_de
  PIN pix_out_frame_start
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 659.202 116.352 659.286 116.376 ;
    END
  END pix_out_frame_start
  PIN pix_out_line_start
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 659.202 115.968 659.286 115.992 ;
    END
  END pix_out_line_start
  PIN pix_out_y[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 659.202 106.368 659.286 106.392 ;
    END
  END pix_out_y[0]
  PIN pix_out_y[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 659.202 106.752 659.286 106.776 ;
    END
  END pix_out_y[1]
  PIN pix_out_y[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 659.202 107.136 659.286 107.160 ;
    END
  END pix_out_y[2]
  PIN pix_out_y[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 659.202 107.520 659.286 107.544 ;
    END
  END pix_out_y[3]
  PIN pix_out_y[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 659.202 107.904 659.286 107.928 ;
    END
  END pix_out_y[4]
  PIN pix_out_y[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 659.202 108.288 659.286 108.312 ;
    END
  END pix_out_y[5]
  PIN pix_out_y[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 659.202 108.672 659.286 108.696 ;
    END
  END pix_out_y[6]
  PIN pix_out_y[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 659.202 109.056 659.286 109.080 ;
    END
  END pix_out_y[7]
  PIN pix_out_y[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 659.202 109.440 659.286 109.464 ;
    END
  END pix_out_y[8]
  PIN pix_out_y[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 659.202 109.824 659.286 109.848 ;
    END
  END pix_out_y[9]
  PIN pix_out_y[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 659.202 110.208 659.286 110.232 ;
    END
  END pix_out_y[10]
  PIN pix_out_y[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 659.202 110.592 659.286 110.616 ;
    END
  END pix_out_y[11]
  PIN reg_clk_phase
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 329.328 0.000 329.352 0.084 ;
    END
  END reg_clk_phase
  PIN rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 329.472 0.000 329.496 0.084 ;
    END
  END rst_n
  PIN s_axi_araddr[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 410.784 0.000 410.808 0.084 ;
    END
  END s_axi_araddr[0]
  PIN s_axi_araddr[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 410.928 0.000 410.952 0.084 ;
    END
  END s_axi_araddr[1]
  PIN s_axi_araddr[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 411.072 0.000 411.096 0.084 ;
    END
  END s_axi_araddr[2]
  PIN s_axi_araddr[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 411.216 0.000 411.240 0.084 ;
    END
  END s_axi_araddr[3]
  PIN s_axi_araddr[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 411.360 0.000 411.384 0.084 ;
    END
  END s_axi_araddr[4]
  PIN s_axi_araddr[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 411.504 0.000 411.528 0.084 ;
    END
  END s_axi_araddr[5]
  PIN s_axi_araddr[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 411.648 0.000 411.672 0.084 ;
    END
  END s_axi_araddr[6]
  PIN s_axi_araddr[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 411.792 0.000 411.816 0.084 ;
    END
  END s_axi_araddr[7]
  PIN s_axi_araddr[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 411.936 0.000 411.960 0.084 ;
    END
  END s_axi_araddr[8]
  PIN s_axi_araddr[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 412.080 0.000 412.104 0.084 ;
    END
  END s_axi_araddr[9]
  PIN s_axi_araddr[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 412.224 0.000 412.248 0.084 ;
    END
  END s_axi_araddr[10]
  PIN s_axi_araddr[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 412.368 0.000 412.392 0.084 ;
    END
  END s_axi_araddr[11]
  PIN s_axi_aresetn
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 329.760 0.000 329.784 0.084 ;
    END
  END s_axi_aresetn
  PIN s_axi_arready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 412.656 0.000 412.680 0.084 ;
    END
  END s_axi_arready
  PIN s_axi_arvalid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 412.512 0.000 412.536 0.084 ;
    END
  END s_axi_arvalid
  PIN s_axi_awaddr[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 240.960 0.000 240.984 0.084 ;
    END
  END s_axi_awaddr[0]
  PIN s_axi_awaddr[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 241.104 0.000 241.128 0.084 ;
    END
  END s_axi_awaddr[1]
  PIN s_axi_awaddr[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 241.248 0.000 241.272 0.084 ;
    END
  END s_axi_awaddr[2]
  PIN s_axi_awaddr[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 241.392 0.000 241.416 0.084 ;
    END
  END s_axi_awaddr[3]
  PIN s_axi_awaddr[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 241.536 0.000 241.560 0.084 ;
    END
  END s_axi_awaddr[4]
  PIN s_axi_awaddr[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 241.680 0.000 241.704 0.084 ;
    END
  END s_axi_awaddr[5]
  PIN s_axi_awaddr[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 241.824 0.000 241.848 0.084 ;
    END
  END s_axi_awaddr[6]
  PIN s_axi_awaddr[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 241.968 0.000 241.992 0.084 ;
    END
  END s_axi_awaddr[7]
  PIN s_axi_awaddr[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 242.112 0.000 242.136 0.084 ;
    END
  END s_axi_awaddr[8]
  PIN s_axi_awaddr[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 242.256 0.000 242.280 0.084 ;
    END
  END s_axi_awaddr[9]
  PIN s_axi_awaddr[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 242.400 0.000 242.424 0.084 ;
    END
  END s_axi_awaddr[10]
  PIN s_axi_awaddr[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 242.544 0.000 242.568 0.084 ;
    END
  END s_axi_awaddr[11]
  PIN s_axi_awready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 242.832 0.000 242.856 0.084 ;
    END
  END s_axi_awready
  PIN s_axi_awvalid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 242.688 0.000 242.712 0.084 ;
    END
  END s_axi_awvalid
  PIN s_axi_bready
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 248.880 0.000 248.904 0.084 ;
    END
  END s_axi_bready
  PIN s_axi_bresp[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 248.448 0.000 248.472 0.084 ;
    END
  END s_axi_bresp[0]
  PIN s_axi_bresp[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 248.592 0.000 248.616 0.084 ;
    END
  END s_axi_bresp[1]
  PIN s_axi_bvalid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 248.736 0.000 248.760 0.084 ;
    END
  END s_axi_bvalid
  PIN s_axi_rdata[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 412.800 0.000 412.824 0.084 ;
    END
  END s_axi_rdata[0]
  PIN s_axi_rdata[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 412.944 0.000 412.968 0.084 ;
    END
  END s_axi_rdata[1]
  PIN s_axi_rdata[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 413.088 0.000 413.112 0.084 ;
    END
  END s_axi_rdata[2]
  PIN s_axi_rdata[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 413.232 0.000 413.256 0.084 ;
    END
  END s_axi_rdata[3]
  PIN s_axi_rdata[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 413.376 0.000 413.400 0.084 ;
    END
  END s_axi_rdata[4]
  PIN s_axi_rdata[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 413.520 0.000 413.544 0.084 ;
    END
  END s_axi_rdata[5]
  PIN s_axi_rdata[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 413.664 0.000 413.688 0.084 ;
    END
  END s_axi_rdata[6]
  PIN s_axi_rdata[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 413.808 0.000 413.832 0.084 ;
    END
  END s_axi_rdata[7]
  PIN s_axi_rdata[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 413.952 0.000 413.976 0.084 ;
    END
  END s_axi_rdata[8]
  PIN s_axi_rdata[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 414.096 0.000 414.120 0.084 ;
    END
  END s_axi_rdata[9]
  PIN s_axi_rdata[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 414.240 0.000 414.264 0.084 ;
    END
  END s_axi_rdata[10]
  PIN s_axi_rdata[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 414.384 0.000 414.408 0.084 ;
    END
  END s_axi_rdata[11]
  PIN s_axi_rdata[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 414.528 0.000 414.552 0.084 ;
    END
  END s_axi_rdata[12]
  PIN s_axi_rdata[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 414.672 0.000 414.696 0.084 ;
    END
  END s_axi_rdata[13]
  PIN s_axi_rdata[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 414.816 0.000 414.840 0.084 ;
    END
  END s_axi_rdata[14]
  PIN s_axi_rdata[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 414.960 0.000 414.984 0.084 ;
    END
  END s_axi_rdata[15]
  PIN s_axi_rdata[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 415.104 0.000 415.128 0.084 ;
    END
  END s_axi_rdata[16]
  PIN s_axi_rdata[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 415.248 0.000 415.272 0.084 ;
    END
  END s_axi_rdata[17]
  PIN s_axi_rdata[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 415.392 0.000 415.416 0.084 ;
    END
  END s_axi_rdata[18]
  PIN s_axi_rdata[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 415.536 0.000 415.560 0.084 ;
    END
  END s_axi_rdata[19]
  PIN s_axi_rdata[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 415.680 0.000 415.704 0.084 ;
    END
  END s_axi_rdata[20]
  PIN s_axi_rdata[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 415.824 0.000 415.848 0.084 ;
    END
  END s_axi_rdata[21]
  PIN s_axi_rdata[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 415.968 0.000 415.992 0.084 ;
    END
  END s_axi_rdata[22]
  PIN s_axi_rdata[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 416.112 0.000 416.136 0.084 ;
    END
  END s_axi_rdata[23]
  PIN s_axi_rdata[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 416.256 0.000 416.280 0.084 ;
    END
  END s_axi_rdata[24]
  PIN s_axi_rdata[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 416.400 0.000 416.424 0.084 ;
    END
  END s_axi_rdata[25]
  PIN s_axi_rdata[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 416.544 0.000 416.568 0.084 ;
    END
  END s_axi_rdata[26]
  PIN s_axi_rdata[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 416.688 0.000 416.712 0.084 ;
    END
  END s_axi_rdata[27]
  PIN s_axi_rdata[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 416.832 0.000 416.856 0.084 ;
    END
  END s_axi_rdata[28]
  PIN s_axi_rdata[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 416.976 0.000 417.000 0.084 ;
    END
  END s_axi_rdata[29]
  PIN s_axi_rdata[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 417.120 0.000 417.144 0.084 ;
    END
  END s_axi_rdata[30]
  PIN s_axi_rdata[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 417.264 0.000 417.288 0.084 ;
    END
  END s_axi_rdata[31]
  PIN s_axi_rready
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 417.840 0.000 417.864 0.084 ;
    END
  END s_axi_rready
  PIN s_axi_rresp[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 417.408 0.000 417.432 0.084 ;
    END
  END s_axi_rresp[0]
  PIN s_axi_rresp[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 417.552 0.000 417.576 0.084 ;
    END
  END s_axi_rresp[1]
  PIN s_axi_rvalid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 417.696 0.000 417.720 0.084 ;
    END
  END s_axi_rvalid
  PIN s_axi_wdata[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 242.976 0.000 243.000 0.084 ;
    END
  END s_axi_wdata[0]
  PIN s_axi_wdata[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 243.120 0.000 243.144 0.084 ;
    END
  END s_axi_wdata[1]
  PIN s_axi_wdata[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 243.264 0.000 243.288 0.084 ;
    END
  END s_axi_wdata[2]
  PIN s_axi_wdata[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 243.408 0.000 243.432 0.084 ;
    END
  END s_axi_wdata[3]
  PIN s_axi_wdata[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 243.552 0.000 243.576 0.084 ;
    END
  END s_axi_wdata[4]
  PIN s_axi_wdata[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 243.696 0.000 243.720 0.084 ;
    END
  END s_axi_wdata[5]
  PIN s_axi_wdata[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 243.840 0.000 243.864 0.084 ;
    END
  END s_axi_wdata[6]
  PIN s_axi_wdata[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 243.984 0.000 244.008 0.084 ;
    END
  END s_axi_wdata[7]
  PIN s_axi_wdata[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 244.128 0.000 244.152 0.084 ;
    END
  END s_axi_wdata[8]
  PIN s_axi_wdata[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 244.272 0.000 244.296 0.084 ;
    END
  END s_axi_wdata[9]
  PIN s_axi_wdata[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 244.416 0.000 244.440 0.084 ;
    END
  END s_axi_wdata[10]
  PIN s_axi_wdata[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 244.560 0.000 244.584 0.084 ;
    END
  END s_axi_wdata[11]
  PIN s_axi_wdata[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 244.704 0.000 244.728 0.084 ;
    END
  END s_axi_wdata[12]
  PIN s_axi_wdata[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 244.848 0.000 244.872 0.084 ;
    END
  END s_axi_wdata[13]
  PIN s_axi_wdata[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 244.992 0.000 245.016 0.084 ;
    END
  END s_axi_wdata[14]
  PIN s_axi_wdata[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 245.136 0.000 245.160 0.084 ;
    END
  END s_axi_wdata[15]
  PIN s_axi_wdata[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 245.280 0.000 245.304 0.084 ;
    END
  END s_axi_wdata[16]
  PIN s_axi_wdata[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 245.424 0.000 245.448 0.084 ;
    END
  END s_axi_wdata[17]
  PIN s_axi_wdata[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 245.568 0.000 245.592 0.084 ;
    END
  END s_axi_wdata[18]
  PIN s_axi_wdata[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 245.712 0.000 245.736 0.084 ;
    END
  END s_axi_wdata[19]
  PIN s_axi_wdata[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 245.856 0.000 245.880 0.084 ;
    END
  END s_axi_wdata[20]
  PIN s_axi_wdata[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 246.000 0.000 246.024 0.084 ;
    END
  END s_axi_wdata[21]
  PIN s_axi_wdata[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 246.144 0.000 246.168 0.084 ;
    END
  END s_axi_wdata[22]
  PIN s_axi_wdata[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 246.288 0.000 246.312 0.084 ;
    END
  END s_axi_wdata[23]
  PIN s_axi_wdata[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 246.432 0.000 246.456 0.084 ;
    END
  END s_axi_wdata[24]
  PIN s_axi_wdata[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 246.576 0.000 246.600 0.084 ;
    END
  END s_axi_wdata[25]
  PIN s_axi_wdata[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 246.720 0.000 246.744 0.084 ;
    END
  END s_axi_wdata[26]
  PIN s_axi_wdata[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 246.864 0.000 246.888 0.084 ;
    END
  END s_axi_wdata[27]
  PIN s_axi_wdata[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 247.008 0.000 247.032 0.084 ;
    END
  END s_axi_wdata[28]
  PIN s_axi_wdata[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 247.152 0.000 247.176 0.084 ;
    END
  END s_axi_wdata[29]
  PIN s_axi_wdata[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 247.296 0.000 247.320 0.084 ;
    END
  END s_axi_wdata[30]
  PIN s_axi_wdata[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 247.440 0.000 247.464 0.084 ;
    END
  END s_axi_wdata[31]
  PIN s_axi_wready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 248.304 0.000 248.328 0.084 ;
    END
  END s_axi_wready
  PIN s_axi_wstrb[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 247.584 0.000 247.608 0.084 ;
    END
  END s_axi_wstrb[0]
  PIN s_axi_wstrb[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 247.728 0.000 247.752 0.084 ;
    END
  END s_axi_wstrb[1]
  PIN s_axi_wstrb[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 247.872 0.000 247.896 0.084 ;
    END
  END s_axi_wstrb[2]
  PIN s_axi_wstrb[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 248.016 0.000 248.040 0.084 ;
    END
  END s_axi_wstrb[3]
  PIN s_axi_wvalid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 248.160 0.000 248.184 0.084 ;
    END
  END s_axi_wvalid
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 160.800 0.000 160.824 0.084 ;
    END
  END scan_en
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 75.024 0.000 75.048 0.084 ;
    END
  END scan_in[0]
  PIN scan_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 75.168 0.000 75.192 0.084 ;
    END
  END scan_in[1]
  PIN scan_in[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 75.312 0.000 75.336 0.084 ;
    END
  END scan_in[2]
  PIN scan_in[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 75.456 0.000 75.480 0.084 ;
    END
  END scan_in[3]
  PIN scan_in[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 75.600 0.000 75.624 0.084 ;
    END
  END scan_in[4]
  PIN scan_in[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 75.744 0.000 75.768 0.084 ;
    END
  END scan_in[5]
  PIN scan_in[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 75.888 0.000 75.912 0.084 ;
    END
  END scan_in[6]
  PIN scan_in[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 76.032 0.000 76.056 0.084 ;
    END
  END scan_in[7]
  PIN scan_in[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 498.432 0.000 498.456 0.084 ;
    END
  END scan_in[8]
  PIN scan_in[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 498.576 0.000 498.600 0.084 ;
    END
  END scan_in[9]
  PIN scan_in[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 498.720 0.000 498.744 0.084 ;
    END
  END scan_in[10]
  PIN scan_in[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 498.864 0.000 498.888 0.084 ;
    END
  END scan_in[11]
  PIN scan_in[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 499.008 0.000 499.032 0.084 ;
    END
  END scan_in[12]
  PIN scan_in[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 499.152 0.000 499.176 0.084 ;
    END
  END scan_in[13]
  PIN scan_in[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 499.296 0.000 499.320 0.084 ;
    END
  END scan_in[14]
  PIN scan_in[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 499.440 0.000 499.464 0.084 ;
    END
  END scan_in[15]
  PIN scan_mode
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 499.584 0.000 499.608 0.084 ;
    END
  END scan_mode
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 159.648 0.000 159.672 0.084 ;
    END
  END scan_out[0]
  PIN scan_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 159.792 0.000 159.816 0.084 ;
    END
  END scan_out[1]
  PIN scan_out[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 159.936 0.000 159.960 0.084 ;
    END
  END scan_out[2]
  PIN scan_out[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 160.080 0.000 160.104 0.084 ;
    END
  END scan_out[3]
  PIN scan_out[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 160.224 0.000 160.248 0.084 ;
    END
  END scan_out[4]
  PIN scan_out[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 160.368 0.000 160.392 0.084 ;
    END
  END scan_out[5]
  PIN scan_out[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 160.512 0.000 160.536 0.084 ;
    END
  END scan_out[6]
  PIN scan_out[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 160.656 0.000 160.680 0.084 ;
    END
  END scan_out[7]
  PIN scan_out[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 583.248 0.000 583.272 0.084 ;
    END
  END scan_out[8]
  PIN scan_out[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 583.392 0.000 583.416 0.084 ;
    END
  END scan_out[9]
  PIN scan_out[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 583.536 0.000 583.560 0.084 ;
    END
  END scan_out[10]
  PIN scan_out[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 583.680 0.000 583.704 0.084 ;
    END
  END scan_out[11]
  PIN scan_out[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 583.824 0.000 583.848 0.084 ;
    END
  END scan_out[12]
  PIN scan_out[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 583.968 0.000 583.992 0.084 ;
    END
  END scan_out[13]
  PIN scan_out[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 584.112 0.000 584.136 0.084 ;
    END
  END scan_out[14]
  PIN scan_out[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 584.256 0.000 584.280 0.084 ;
    END
  END scan_out[15]
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT 17.560 2.151 19.160 220.599 ;
        RECT 39.160 2.151 40.760 220.599 ;
        RECT 60.760 2.151 62.360 220.599 ;
        RECT 82.360 2.151 83.960 220.599 ;
        RECT 103.960 2.151 105.560 220.599 ;
        RECT 125.560 2.151 127.160 220.599 ;
        RECT 147.160 2.151 148.760 220.599 ;
        RECT 168.760 2.151 170.360 220.599 ;
        RECT 190.360 2.151 191.960 220.599 ;
        RECT 211.960 2.151 213.560 220.599 ;
        RECT 233.560 2.151 235.160 220.599 ;
        RECT 255.160 2.151 256.760 220.599 ;
        RECT 276.760 2.151 278.360 220.599 ;
        RECT 298.360 2.151 299.960 220.599 ;
        RECT 319.960 2.151 321.560 220.599 ;
        RECT 341.560 2.151 343.160 220.599 ;
        RECT 363.160 2.151 364.760 220.599 ;
        RECT 384.760 2.151 386.360 220.599 ;
        RECT 406.360 2.151 407.960 220.599 ;
        RECT 427.960 2.151 429.560 220.599 ;
        RECT 449.560 2.151 451.160 220.599 ;
        RECT 471.160 2.151 472.760 220.599 ;
        RECT 492.760 2.151 494.360 220.599 ;
        RECT 514.360 2.151 515.960 220.599 ;
        RECT 535.960 2.151 537.560 220.599 ;
        RECT 557.560 2.151 559.160 220.599 ;
        RECT 579.160 2.151 580.760 220.599 ;
        RECT 600.760 2.151 602.360 220.599 ;
        RECT 622.360 2.151 623.960 220.599 ;
        RECT 643.960 2.151 645.560 220.599 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M9 ;
        RECT 6.760 2.151 8.360 220.599 ;
        RECT 28.360 2.151 29.960 220.599 ;
        RECT 49.960 2.151 51.560 220.599 ;
        RECT 71.560 2.151 73.160 220.599 ;
        RECT 93.160 2.151 94.760 220.599 ;
        RECT 114.760 2.151 116.360 220.599 ;
        RECT 136.360 2.151 137.960 220.599 ;
        RECT 157.960 2.151 159.560 220.599 ;
        RECT 179.560 2.151 181.160 220.599 ;
        RECT 201.160 2.151 202.760 220.599 ;
        RECT 222.760 2.151 224.360 220.599 ;
        RECT 244.360 2.151 245.960 220.599 ;
        RECT 265.960 2.151 267.560 220.599 ;
        RECT 287.560 2.151 289.160 220.599 ;
        RECT 309.160 2.151 310.760 220.599 ;
        RECT 330.760 2.151 332.360 220.599 ;
        RECT 352.360 2.151 353.960 220.599 ;
        RECT 373.960 2.151 375.560 220.599 ;
        RECT 395.560 2.151 397.160 220.599 ;
        RECT 417.160 2.151 418.760 220.599 ;
        RECT 438.760 2.151 440.360 220.599 ;
        RECT 460.360 2.151 461.960 220.599 ;
        RECT 481.960 2.151 483.560 220.599 ;
        RECT 503.560 2.151 505.160 220.599 ;
        RECT 525.160 2.151 526.760 220.599 ;
        RECT 546.760 2.151 548.360 220.599 ;
        RECT 568.360 2.151 569.960 220.599 ;
        RECT 589.960 2.151 591.560 220.599 ;
        RECT 611.560 2.151 613.160 220.599 ;
        RECT 633.160 2.151 634.760 220.599 ;
        RECT 654.760 2.151 656.360 220.599 ;
    END
  END VSS
  OBS
    LAYER M1 ;
      RECT 0.000 0.000 659.286 222.750 ;
    LAYER V1 ;
      RECT 0.000 0.000 659.286 222.750 ;
    LAYER M2 ;
      RECT 0.000 0.000 659.286 222.750 ;
    LAYER V2 ;
      RECT 0.000 0.000 659.286 222.750 ;
    LAYER M3 ;
      RECT 0.000 0.000 659.286 222.750 ;
    LAYER V3 ;
      RECT 0.000 0.000 659.286 222.750 ;
    LAYER M4 ;
      RECT 0.000 0.000 659.286 222.750 ;
    LAYER V4 ;
      RECT 0.000 0.000 659.286 222.750 ;
    LAYER M5 ;
      RECT 0.000 0.000 659.286 222.750 ;
    LAYER V5 ;
      RECT 0.000 0.000 659.286 222.750 ;
    LAYER M6 ;
      RECT 0.000 0.000 659.286 222.750 ;
    LAYER V6 ;
      RECT 0.000 0.000 659.286 222.750 ;
    LAYER M7 ;
      RECT 0.000 0.000 659.286 222.750 ;
    LAYER M8 ;
      RECT 4.048 6.760 656.360 8.360 ;
      RECT 9.448 17.560 647.192 19.160 ;
      RECT 4.048 28.360 656.360 29.960 ;
      RECT 9.448 39.160 647.192 40.760 ;
      RECT 4.048 49.960 656.360 51.560 ;
      RECT 9.448 60.760 647.192 62.360 ;
      RECT 4.048 71.560 656.360 73.160 ;
      RECT 9.448 82.360 647.192 83.960 ;
      RECT 4.048 93.160 656.360 94.760 ;
      RECT 9.448 103.960 647.192 105.560 ;
      RECT 4.048 114.760 656.360 116.360 ;
      RECT 9.448 125.560 647.192 127.160 ;
      RECT 4.048 136.360 656.360 137.960 ;
      RECT 9.448 147.160 647.192 148.760 ;
      RECT 4.048 157.960 656.360 159.560 ;
      RECT 9.448 168.760 647.192 170.360 ;
      RECT 4.048 179.560 656.360 181.160 ;
      RECT 9.448 190.360 647.192 191.960 ;
      RECT 4.048 201.160 656.360 202.760 ;
      RECT 9.448 211.960 647.192 213.560 ;
  END
END debander

END LIBRARY
