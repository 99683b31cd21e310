# debander abstract written by flow/abstract.tcl from run r30, commit 5b8895520f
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
  SIZE 448.740 BY 149.850 ;
  PIN clk
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M5 ;
        RECT 224.448 0.000 224.472 0.084 ;
    END
  END clk
  PIN pix_in_c[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 32.544 0.084 32.568 ;
    END
  END pix_in_c[0]
  PIN pix_in_c[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 32.928 0.084 32.952 ;
    END
  END pix_in_c[1]
  PIN pix_in_c[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 33.312 0.084 33.336 ;
    END
  END pix_in_c[2]
  PIN pix_in_c[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 33.696 0.084 33.720 ;
    END
  END pix_in_c[3]
  PIN pix_in_c[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 34.080 0.084 34.104 ;
    END
  END pix_in_c[4]
  PIN pix_in_c[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 34.464 0.084 34.488 ;
    END
  END pix_in_c[5]
  PIN pix_in_c[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 34.848 0.084 34.872 ;
    END
  END pix_in_c[6]
  PIN pix_in_c[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 35.232 0.084 35.256 ;
    END
  END pix_in_c[7]
  PIN pix_in_c[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 35.616 0.084 35.640 ;
    END
  END pix_in_c[8]
  PIN pix_in_c[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 36.000 0.084 36.024 ;
    END
  END pix_in_c[9]
  PIN pix_in_de
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 36.384 0.084 36.408 ;
    END
  END pix_in_de
  PIN pix_in_frame_start
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 37.152 0.084 37.176 ;
    END
  END pix_in_frame_start
  PIN pix_in_line_start
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 36.768 0.084 36.792 ;
    END
  END pix_in_line_start
  PIN pix_in_y[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 28.704 0.084 28.728 ;
    END
  END pix_in_y[0]
  PIN pix_in_y[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 29.088 0.084 29.112 ;
    END
  END pix_in_y[1]
  PIN pix_in_y[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 29.472 0.084 29.496 ;
    END
  END pix_in_y[2]
  PIN pix_in_y[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 29.856 0.084 29.880 ;
    END
  END pix_in_y[3]
  PIN pix_in_y[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 30.240 0.084 30.264 ;
    END
  END pix_in_y[4]
  PIN pix_in_y[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 30.624 0.084 30.648 ;
    END
  END pix_in_y[5]
  PIN pix_in_y[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 31.008 0.084 31.032 ;
    END
  END pix_in_y[6]
  PIN pix_in_y[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 31.392 0.084 31.416 ;
    END
  END pix_in_y[7]
  PIN pix_in_y[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 31.776 0.084 31.800 ;
    END
  END pix_in_y[8]
  PIN pix_in_y[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 32.160 0.084 32.184 ;
    END
  END pix_in_y[9]
  PIN pix_out_c[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 448.656 32.544 448.740 32.568 ;
    END
  END pix_out_c[0]
  PIN pix_out_c[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 448.656 32.928 448.740 32.952 ;
    END
  END pix_out_c[1]
  PIN pix_out_c[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 448.656 33.312 448.740 33.336 ;
    END
  END pix_out_c[2]
  PIN pix_out_c[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 448.656 33.696 448.740 33.720 ;
    END
  END pix_out_c[3]
  PIN pix_out_c[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 448.656 34.080 448.740 34.104 ;
    END
  END pix_out_c[4]
  PIN pix_out_c[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 448.656 34.464 448.740 34.488 ;
    END
  END pix_out_c[5]
  PIN pix_out_c[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 448.656 34.848 448.740 34.872 ;
    END
  END pix_out_c[6]
  PIN pix_out_c[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 448.656 35.232 448.740 35.256 ;
    END
  END pix_out_c[7]
  PIN pix_out_c[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 448.656 35.616 448.740 35.640 ;
    END
  END pix_out_c[8]
  PIN pix_out_c[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 448.656 36.000 448.740 36.024 ;
    END
  END pix_out_c[9]
  PIN pix_out_c[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 448.656 36.384 448.740 36.408 ;
    END
  END pix_out_c[10]
  PIN pix_out_c[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 448.656 36.768 448.740 36.792 ;
    END
  END pix_out_c[11]
  PIN pix_out_de
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 448.656 37.152 448.740 37.176 ;
    END
  END pix_out_de
  PIN pix_out_frame_start
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 448.656 37.920 448.740 37.944 ;
    END
  END pix_out_frame_start
  PIN pix_out_line_start
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 448.656 37.536 448.740 37.560 ;
    END
  END pix_out_line_start
  PIN pix_out_y[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 448.656 27.936 448.740 27.960 ;
    END
  END pix_out_y[0]
  PIN pix_out_y[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 448.656 28.320 448.740 28.344 ;
    END
  END pix_out_y[1]
  PIN pix_out_y[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 448.656 28.704 448.740 28.728 ;
    END
  END pix_out_y[2]
  PIN pix_out_y[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 448.656 29.088 448.740 29.112 ;
    END
  END pix_out_y[3]
  PIN pix_out_y[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 448.656 29.472 448.740 29.496 ;
    END
  END pix_out_y[4]
  PIN pix_out_y[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 448.656 29.856 448.740 29.880 ;
    END
  END pix_out_y[5]
  PIN pix_out_y[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 448.656 30.240 448.740 30.264 ;
    END
  END pix_out_y[6]
  PIN pix_out_y[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 448.656 30.624 448.740 30.648 ;
    END
  END pix_out_y[7]
  PIN pix_out_y[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 448.656 31.008 448.740 31.032 ;
    END
  END pix_out_y[8]
  PIN pix_out_y[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 448.656 31.392 448.740 31.416 ;
    END
  END pix_out_y[9]
  PIN pix_out_y[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 448.656 31.776 448.740 31.800 ;
    END
  END pix_out_y[10]
  PIN pix_out_y[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 448.656 32.160 448.740 32.184 ;
    END
  END pix_out_y[11]
  PIN reg_clk_phase
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 224.160 0.000 224.184 0.084 ;
    END
  END reg_clk_phase
  PIN rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 224.304 0.000 224.328 0.084 ;
    END
  END rst_n
  PIN s_axi_araddr[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 276.384 0.000 276.408 0.084 ;
    END
  END s_axi_araddr[0]
  PIN s_axi_araddr[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 276.528 0.000 276.552 0.084 ;
    END
  END s_axi_araddr[1]
  PIN s_axi_araddr[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 276.672 0.000 276.696 0.084 ;
    END
  END s_axi_araddr[2]
  PIN s_axi_araddr[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 276.816 0.000 276.840 0.084 ;
    END
  END s_axi_araddr[3]
  PIN s_axi_araddr[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 276.960 0.000 276.984 0.084 ;
    END
  END s_axi_araddr[4]
  PIN s_axi_araddr[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 277.104 0.000 277.128 0.084 ;
    END
  END s_axi_araddr[5]
  PIN s_axi_araddr[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 277.248 0.000 277.272 0.084 ;
    END
  END s_axi_araddr[6]
  PIN s_axi_araddr[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 277.392 0.000 277.416 0.084 ;
    END
  END s_axi_araddr[7]
  PIN s_axi_araddr[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 277.536 0.000 277.560 0.084 ;
    END
  END s_axi_araddr[8]
  PIN s_axi_araddr[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 277.680 0.000 277.704 0.084 ;
    END
  END s_axi_araddr[9]
  PIN s_axi_araddr[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 277.824 0.000 277.848 0.084 ;
    END
  END s_axi_araddr[10]
  PIN s_axi_araddr[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 277.968 0.000 277.992 0.084 ;
    END
  END s_axi_araddr[11]
  PIN s_axi_aresetn
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 224.592 0.000 224.616 0.084 ;
    END
  END s_axi_aresetn
  PIN s_axi_arready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 278.256 0.000 278.280 0.084 ;
    END
  END s_axi_arready
  PIN s_axi_arvalid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 278.112 0.000 278.136 0.084 ;
    END
  END s_axi_arvalid
  PIN s_axi_awaddr[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 164.832 0.000 164.856 0.084 ;
    END
  END s_axi_awaddr[0]
  PIN s_axi_awaddr[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 164.976 0.000 165.000 0.084 ;
    END
  END s_axi_awaddr[1]
  PIN s_axi_awaddr[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 165.120 0.000 165.144 0.084 ;
    END
  END s_axi_awaddr[2]
  PIN s_axi_awaddr[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 165.264 0.000 165.288 0.084 ;
    END
  END s_axi_awaddr[3]
  PIN s_axi_awaddr[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 165.408 0.000 165.432 0.084 ;
    END
  END s_axi_awaddr[4]
  PIN s_axi_awaddr[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 165.552 0.000 165.576 0.084 ;
    END
  END s_axi_awaddr[5]
  PIN s_axi_awaddr[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 165.696 0.000 165.720 0.084 ;
    END
  END s_axi_awaddr[6]
  PIN s_axi_awaddr[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 165.840 0.000 165.864 0.084 ;
    END
  END s_axi_awaddr[7]
  PIN s_axi_awaddr[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 165.984 0.000 166.008 0.084 ;
    END
  END s_axi_awaddr[8]
  PIN s_axi_awaddr[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 166.128 0.000 166.152 0.084 ;
    END
  END s_axi_awaddr[9]
  PIN s_axi_awaddr[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 166.272 0.000 166.296 0.084 ;
    END
  END s_axi_awaddr[10]
  PIN s_axi_awaddr[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 166.416 0.000 166.440 0.084 ;
    END
  END s_axi_awaddr[11]
  PIN s_axi_awready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 166.704 0.000 166.728 0.084 ;
    END
  END s_axi_awready
  PIN s_axi_awvalid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 166.560 0.000 166.584 0.084 ;
    END
  END s_axi_awvalid
  PIN s_axi_bready
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 172.752 0.000 172.776 0.084 ;
    END
  END s_axi_bready
  PIN s_axi_bresp[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 172.320 0.000 172.344 0.084 ;
    END
  END s_axi_bresp[0]
  PIN s_axi_bresp[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 172.464 0.000 172.488 0.084 ;
    END
  END s_axi_bresp[1]
  PIN s_axi_bvalid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 172.608 0.000 172.632 0.084 ;
    END
  END s_axi_bvalid
  PIN s_axi_rdata[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 278.400 0.000 278.424 0.084 ;
    END
  END s_axi_rdata[0]
  PIN s_axi_rdata[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 278.544 0.000 278.568 0.084 ;
    END
  END s_axi_rdata[1]
  PIN s_axi_rdata[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 278.688 0.000 278.712 0.084 ;
    END
  END s_axi_rdata[2]
  PIN s_axi_rdata[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 278.832 0.000 278.856 0.084 ;
    END
  END s_axi_rdata[3]
  PIN s_axi_rdata[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 278.976 0.000 279.000 0.084 ;
    END
  END s_axi_rdata[4]
  PIN s_axi_rdata[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 279.120 0.000 279.144 0.084 ;
    END
  END s_axi_rdata[5]
  PIN s_axi_rdata[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 279.264 0.000 279.288 0.084 ;
    END
  END s_axi_rdata[6]
  PIN s_axi_rdata[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 279.408 0.000 279.432 0.084 ;
    END
  END s_axi_rdata[7]
  PIN s_axi_rdata[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 279.552 0.000 279.576 0.084 ;
    END
  END s_axi_rdata[8]
  PIN s_axi_rdata[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 279.696 0.000 279.720 0.084 ;
    END
  END s_axi_rdata[9]
  PIN s_axi_rdata[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 279.840 0.000 279.864 0.084 ;
    END
  END s_axi_rdata[10]
  PIN s_axi_rdata[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 279.984 0.000 280.008 0.084 ;
    END
  END s_axi_rdata[11]
  PIN s_axi_rdata[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 280.128 0.000 280.152 0.084 ;
    END
  END s_axi_rdata[12]
  PIN s_axi_rdata[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 280.272 0.000 280.296 0.084 ;
    END
  END s_axi_rdata[13]
  PIN s_axi_rdata[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 280.416 0.000 280.440 0.084 ;
    END
  END s_axi_rdata[14]
  PIN s_axi_rdata[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 280.560 0.000 280.584 0.084 ;
    END
  END s_axi_rdata[15]
  PIN s_axi_rdata[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 280.704 0.000 280.728 0.084 ;
    END
  END s_axi_rdata[16]
  PIN s_axi_rdata[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 280.848 0.000 280.872 0.084 ;
    END
  END s_axi_rdata[17]
  PIN s_axi_rdata[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 280.992 0.000 281.016 0.084 ;
    END
  END s_axi_rdata[18]
  PIN s_axi_rdata[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 281.136 0.000 281.160 0.084 ;
    END
  END s_axi_rdata[19]
  PIN s_axi_rdata[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 281.280 0.000 281.304 0.084 ;
    END
  END s_axi_rdata[20]
  PIN s_axi_rdata[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 281.424 0.000 281.448 0.084 ;
    END
  END s_axi_rdata[21]
  PIN s_axi_rdata[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 281.568 0.000 281.592 0.084 ;
    END
  END s_axi_rdata[22]
  PIN s_axi_rdata[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 281.712 0.000 281.736 0.084 ;
    END
  END s_axi_rdata[23]
  PIN s_axi_rdata[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 281.856 0.000 281.880 0.084 ;
    END
  END s_axi_rdata[24]
  PIN s_axi_rdata[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 282.000 0.000 282.024 0.084 ;
    END
  END s_axi_rdata[25]
  PIN s_axi_rdata[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 282.144 0.000 282.168 0.084 ;
    END
  END s_axi_rdata[26]
  PIN s_axi_rdata[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 282.288 0.000 282.312 0.084 ;
    END
  END s_axi_rdata[27]
  PIN s_axi_rdata[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 282.432 0.000 282.456 0.084 ;
    END
  END s_axi_rdata[28]
  PIN s_axi_rdata[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 282.576 0.000 282.600 0.084 ;
    END
  END s_axi_rdata[29]
  PIN s_axi_rdata[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 282.720 0.000 282.744 0.084 ;
    END
  END s_axi_rdata[30]
  PIN s_axi_rdata[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 282.864 0.000 282.888 0.084 ;
    END
  END s_axi_rdata[31]
  PIN s_axi_rready
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 283.440 0.000 283.464 0.084 ;
    END
  END s_axi_rready
  PIN s_axi_rresp[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 283.008 0.000 283.032 0.084 ;
    END
  END s_axi_rresp[0]
  PIN s_axi_rresp[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 283.152 0.000 283.176 0.084 ;
    END
  END s_axi_rresp[1]
  PIN s_axi_rvalid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 283.296 0.000 283.320 0.084 ;
    END
  END s_axi_rvalid
  PIN s_axi_wdata[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 166.848 0.000 166.872 0.084 ;
    END
  END s_axi_wdata[0]
  PIN s_axi_wdata[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 166.992 0.000 167.016 0.084 ;
    END
  END s_axi_wdata[1]
  PIN s_axi_wdata[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 167.136 0.000 167.160 0.084 ;
    END
  END s_axi_wdata[2]
  PIN s_axi_wdata[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 167.280 0.000 167.304 0.084 ;
    END
  END s_axi_wdata[3]
  PIN s_axi_wdata[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 167.424 0.000 167.448 0.084 ;
    END
  END s_axi_wdata[4]
  PIN s_axi_wdata[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 167.568 0.000 167.592 0.084 ;
    END
  END s_axi_wdata[5]
  PIN s_axi_wdata[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 167.712 0.000 167.736 0.084 ;
    END
  END s_axi_wdata[6]
  PIN s_axi_wdata[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 167.856 0.000 167.880 0.084 ;
    END
  END s_axi_wdata[7]
  PIN s_axi_wdata[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 168.000 0.000 168.024 0.084 ;
    END
  END s_axi_wdata[8]
  PIN s_axi_wdata[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 168.144 0.000 168.168 0.084 ;
    END
  END s_axi_wdata[9]
  PIN s_axi_wdata[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 168.288 0.000 168.312 0.084 ;
    END
  END s_axi_wdata[10]
  PIN s_axi_wdata[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 168.432 0.000 168.456 0.084 ;
    END
  END s_axi_wdata[11]
  PIN s_axi_wdata[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 168.576 0.000 168.600 0.084 ;
    END
  END s_axi_wdata[12]
  PIN s_axi_wdata[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 168.720 0.000 168.744 0.084 ;
    END
  END s_axi_wdata[13]
  PIN s_axi_wdata[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 168.864 0.000 168.888 0.084 ;
    END
  END s_axi_wdata[14]
  PIN s_axi_wdata[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 169.008 0.000 169.032 0.084 ;
    END
  END s_axi_wdata[15]
  PIN s_axi_wdata[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 169.152 0.000 169.176 0.084 ;
    END
  END s_axi_wdata[16]
  PIN s_axi_wdata[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 169.296 0.000 169.320 0.084 ;
    END
  END s_axi_wdata[17]
  PIN s_axi_wdata[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 169.440 0.000 169.464 0.084 ;
    END
  END s_axi_wdata[18]
  PIN s_axi_wdata[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 169.584 0.000 169.608 0.084 ;
    END
  END s_axi_wdata[19]
  PIN s_axi_wdata[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 169.728 0.000 169.752 0.084 ;
    END
  END s_axi_wdata[20]
  PIN s_axi_wdata[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 169.872 0.000 169.896 0.084 ;
    END
  END s_axi_wdata[21]
  PIN s_axi_wdata[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 170.016 0.000 170.040 0.084 ;
    END
  END s_axi_wdata[22]
  PIN s_axi_wdata[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 170.160 0.000 170.184 0.084 ;
    END
  END s_axi_wdata[23]
  PIN s_axi_wdata[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 170.304 0.000 170.328 0.084 ;
    END
  END s_axi_wdata[24]
  PIN s_axi_wdata[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 170.448 0.000 170.472 0.084 ;
    END
  END s_axi_wdata[25]
  PIN s_axi_wdata[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 170.592 0.000 170.616 0.084 ;
    END
  END s_axi_wdata[26]
  PIN s_axi_wdata[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 170.736 0.000 170.760 0.084 ;
    END
  END s_axi_wdata[27]
  PIN s_axi_wdata[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 170.880 0.000 170.904 0.084 ;
    END
  END s_axi_wdata[28]
  PIN s_axi_wdata[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 171.024 0.000 171.048 0.084 ;
    END
  END s_axi_wdata[29]
  PIN s_axi_wdata[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 171.168 0.000 171.192 0.084 ;
    END
  END s_axi_wdata[30]
  PIN s_axi_wdata[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 171.312 0.000 171.336 0.084 ;
    END
  END s_axi_wdata[31]
  PIN s_axi_wready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 172.176 0.000 172.200 0.084 ;
    END
  END s_axi_wready
  PIN s_axi_wstrb[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 171.456 0.000 171.480 0.084 ;
    END
  END s_axi_wstrb[0]
  PIN s_axi_wstrb[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 171.600 0.000 171.624 0.084 ;
    END
  END s_axi_wstrb[1]
  PIN s_axi_wstrb[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 171.744 0.000 171.768 0.084 ;
    END
  END s_axi_wstrb[2]
  PIN s_axi_wstrb[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 171.888 0.000 171.912 0.084 ;
    END
  END s_axi_wstrb[3]
  PIN s_axi_wvalid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 172.032 0.000 172.056 0.084 ;
    END
  END s_axi_wvalid
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 419.952 0.000 419.976 0.084 ;
    END
  END scan_en
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 28.752 0.000 28.776 0.084 ;
    END
  END scan_in[0]
  PIN scan_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 28.896 0.000 28.920 0.084 ;
    END
  END scan_in[1]
  PIN scan_in[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 29.040 0.000 29.064 0.084 ;
    END
  END scan_in[2]
  PIN scan_in[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 29.184 0.000 29.208 0.084 ;
    END
  END scan_in[3]
  PIN scan_in[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 29.328 0.000 29.352 0.084 ;
    END
  END scan_in[4]
  PIN scan_in[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 29.472 0.000 29.496 0.084 ;
    END
  END scan_in[5]
  PIN scan_in[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 29.616 0.000 29.640 0.084 ;
    END
  END scan_in[6]
  PIN scan_in[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 29.760 0.000 29.784 0.084 ;
    END
  END scan_in[7]
  PIN scan_in[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 29.904 0.000 29.928 0.084 ;
    END
  END scan_in[8]
  PIN scan_in[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 30.048 0.000 30.072 0.084 ;
    END
  END scan_in[9]
  PIN scan_in[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 30.192 0.000 30.216 0.084 ;
    END
  END scan_in[10]
  PIN scan_in[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 30.336 0.000 30.360 0.084 ;
    END
  END scan_in[11]
  PIN scan_in[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 30.480 0.000 30.504 0.084 ;
    END
  END scan_in[12]
  PIN scan_in[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 30.624 0.000 30.648 0.084 ;
    END
  END scan_in[13]
  PIN scan_in[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 30.768 0.000 30.792 0.084 ;
    END
  END scan_in[14]
  PIN scan_in[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 30.912 0.000 30.936 0.084 ;
    END
  END scan_in[15]
  PIN scan_mode
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 31.056 0.000 31.080 0.084 ;
    END
  END scan_mode
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 417.648 0.000 417.672 0.084 ;
    END
  END scan_out[0]
  PIN scan_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 417.792 0.000 417.816 0.084 ;
    END
  END scan_out[1]
  PIN scan_out[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 417.936 0.000 417.960 0.084 ;
    END
  END scan_out[2]
  PIN scan_out[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 418.080 0.000 418.104 0.084 ;
    END
  END scan_out[3]
  PIN scan_out[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 418.224 0.000 418.248 0.084 ;
    END
  END scan_out[4]
  PIN scan_out[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 418.368 0.000 418.392 0.084 ;
    END
  END scan_out[5]
  PIN scan_out[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 418.512 0.000 418.536 0.084 ;
    END
  END scan_out[6]
  PIN scan_out[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 418.656 0.000 418.680 0.084 ;
    END
  END scan_out[7]
  PIN scan_out[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 418.800 0.000 418.824 0.084 ;
    END
  END scan_out[8]
  PIN scan_out[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 418.944 0.000 418.968 0.084 ;
    END
  END scan_out[9]
  PIN scan_out[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 419.088 0.000 419.112 0.084 ;
    END
  END scan_out[10]
  PIN scan_out[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 419.232 0.000 419.256 0.084 ;
    END
  END scan_out[11]
  PIN scan_out[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 419.376 0.000 419.400 0.084 ;
    END
  END scan_out[12]
  PIN scan_out[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 419.520 0.000 419.544 0.084 ;
    END
  END scan_out[13]
  PIN scan_out[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 419.664 0.000 419.688 0.084 ;
    END
  END scan_out[14]
  PIN scan_out[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 419.808 0.000 419.832 0.084 ;
    END
  END scan_out[15]
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT 17.560 2.151 19.160 147.699 ;
        RECT 39.160 2.151 40.760 147.699 ;
        RECT 60.760 2.151 62.360 147.699 ;
        RECT 82.360 2.151 83.960 147.699 ;
        RECT 103.960 2.151 105.560 147.699 ;
        RECT 125.560 2.151 127.160 147.699 ;
        RECT 147.160 2.151 148.760 147.699 ;
        RECT 168.760 2.151 170.360 147.699 ;
        RECT 190.360 2.151 191.960 147.699 ;
        RECT 211.960 2.151 213.560 147.699 ;
        RECT 233.560 2.151 235.160 147.699 ;
        RECT 255.160 2.151 256.760 147.699 ;
        RECT 276.760 2.151 278.360 147.699 ;
        RECT 298.360 2.151 299.960 147.699 ;
        RECT 319.960 2.151 321.560 147.699 ;
        RECT 341.560 2.151 343.160 147.699 ;
        RECT 363.160 2.151 364.760 147.699 ;
        RECT 384.760 2.151 386.360 147.699 ;
        RECT 406.360 2.151 407.960 147.699 ;
        RECT 427.960 2.151 429.560 147.699 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M9 ;
        RECT 6.760 2.151 8.360 147.699 ;
        RECT 28.360 2.151 29.960 147.699 ;
        RECT 49.960 2.151 51.560 147.699 ;
        RECT 71.560 2.151 73.160 147.699 ;
        RECT 93.160 2.151 94.760 147.699 ;
        RECT 114.760 2.151 116.360 147.699 ;
        RECT 136.360 2.151 137.960 147.699 ;
        RECT 157.960 2.151 159.560 147.699 ;
        RECT 179.560 2.151 181.160 147.699 ;
        RECT 201.160 2.151 202.760 147.699 ;
        RECT 222.760 2.151 224.360 147.699 ;
        RECT 244.360 2.151 245.960 147.699 ;
        RECT 265.960 2.151 267.560 147.699 ;
        RECT 287.560 2.151 289.160 147.699 ;
        RECT 309.160 2.151 310.760 147.699 ;
        RECT 330.760 2.151 332.360 147.699 ;
        RECT 352.360 2.151 353.960 147.699 ;
        RECT 373.960 2.151 375.560 147.699 ;
        RECT 395.560 2.151 397.160 147.699 ;
        RECT 417.160 2.151 418.760 147.699 ;
        RECT 438.760 2.151 440.360 147.699 ;
    END
  END VSS
  OBS
    LAYER M1 ;
      RECT 0.000 0.000 448.740 149.850 ;
    LAYER V1 ;
      RECT 0.000 0.000 448.740 149.850 ;
    LAYER M2 ;
      RECT 0.000 0.000 448.740 149.850 ;
    LAYER V2 ;
      RECT 0.000 0.000 448.740 149.850 ;
    LAYER M3 ;
      RECT 0.000 0.000 448.740 149.850 ;
    LAYER V3 ;
      RECT 0.000 0.000 448.740 149.850 ;
    LAYER M4 ;
      RECT 0.000 0.000 448.740 149.850 ;
    LAYER V4 ;
      RECT 0.000 0.000 448.740 149.850 ;
    LAYER M5 ;
      RECT 0.000 0.000 448.740 149.850 ;
    LAYER V5 ;
      RECT 0.000 0.000 448.740 149.850 ;
    LAYER M6 ;
      RECT 0.000 0.000 448.740 149.850 ;
    LAYER V6 ;
      RECT 0.000 0.000 448.740 149.850 ;
    LAYER M7 ;
      RECT 0.000 0.000 448.740 149.850 ;
    LAYER M8 ;
      RECT 4.048 6.760 440.360 8.360 ;
      RECT 9.448 17.560 441.992 19.160 ;
      RECT 4.048 28.360 440.360 29.960 ;
      RECT 9.448 39.160 441.992 40.760 ;
      RECT 4.048 49.960 440.360 51.560 ;
      RECT 9.448 60.760 441.992 62.360 ;
      RECT 4.048 71.560 440.360 73.160 ;
      RECT 9.448 82.360 441.992 83.960 ;
      RECT 4.048 93.160 440.360 94.760 ;
      RECT 9.448 103.960 441.992 105.560 ;
      RECT 4.048 114.760 440.360 116.360 ;
      RECT 9.448 125.560 441.992 127.160 ;
      RECT 4.048 136.360 440.360 137.960 ;
  END
END debander

END LIBRARY
