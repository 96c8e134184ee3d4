VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN spare_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40500 2160 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 750 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 270 FS DO 750 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 0 540 N DO 750 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 0 810 FS DO 750 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 0 1080 N DO 750 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 0 1350 FS DO 750 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 0 1620 N DO 750 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 0 1890 FS DO 750 BY 1 STEP 54 0 ;
COMPONENTS 55 ;
    - u_filter0.tap_q\[0\]$_DFFE_PP_ SDFHx1_ASAP7_75t_R + PLACED ( 540 0 ) N ;
    - u_filter0.tap_q\[1\]$_DFFE_PP_ SDFHx1_ASAP7_75t_R + PLACED ( 2700 0 ) N ;
    - u_filter0.tap_q\[2\]$_DFFE_PP_ SDFHx1_ASAP7_75t_R + PLACED ( 4860 0 ) N ;
    - u_filter0.tap_q\[3\]$_DFFE_PP_ SDFHx1_ASAP7_75t_R + PLACED ( 7020 0 ) N ;
    - u_filter0.tap_q\[4\]$_DFFE_PP_ SDFHx1_ASAP7_75t_R + PLACED ( 9180 0 ) N ;
    - u_filter0.tap_q\[5\]$_DFFE_PP_ SDFHx1_ASAP7_75t_R + PLACED ( 11340 0 ) N ;
    - u_filter0.tap_q\[6\]$_DFFE_PP_ SDFHx1_ASAP7_75t_R + PLACED ( 13500 0 ) N ;
    - u_filter0.tap_q\[7\]$_DFFE_PP_ SDFHx1_ASAP7_75t_R + PLACED ( 15660 0 ) N ;
    - u_filter0.tap_q\[8\]$_DFFE_PP_ SDFHx1_ASAP7_75t_R + PLACED ( 17820 0 ) N ;
    - u_filter0.tap_q\[9\]$_DFFE_PP_ SDFHx1_ASAP7_75t_R + PLACED ( 19980 0 ) N ;
    - u_filter0.tap_q\[10\]$_DFFE_PP_ SDFHx1_ASAP7_75t_R + PLACED ( 22140 0 ) N ;
    - u_filter0.tap_q\[11\]$_DFFE_PP_ SDFHx1_ASAP7_75t_R + PLACED ( 1620 270 ) FS ;
    - u_filter0.tap_q\[12\]$_DFFE_PP_ SDFHx1_ASAP7_75t_R + PLACED ( 3780 270 ) FS ;
    - u_filter0.tap_q\[13\]$_DFFE_PP_ SDFHx1_ASAP7_75t_R + PLACED ( 5940 270 ) FS ;
    - u_filter0.tap_q\[14\]$_DFFE_PP_ SDFHx1_ASAP7_75t_R + PLACED ( 8100 270 ) FS ;
    - u_filter0.tap_q\[15\]$_DFFE_PP_ SDFHx1_ASAP7_75t_R + PLACED ( 10260 270 ) FS ;
    - u_filter0.tap_q\[16\]$_DFFE_PP_ SDFHx1_ASAP7_75t_R + PLACED ( 12420 270 ) FS ;
    - u_filter0.tap_q\[17\]$_DFFE_PP_ SDFHx1_ASAP7_75t_R + PLACED ( 14580 270 ) FS ;
    - u_filter0.tap_q\[18\]$_DFFE_PP_ SDFHx1_ASAP7_75t_R + PLACED ( 16740 270 ) FS ;
    - u_filter0.tap_q\[19\]$_DFFE_PP_ SDFHx1_ASAP7_75t_R + PLACED ( 18900 270 ) FS ;
    - u_filter0.tap_q\[20\]$_DFFE_PP_ SDFHx1_ASAP7_75t_R + PLACED ( 21060 270 ) FS ;
    - u_filter0.tap_q\[21\]$_DFFE_PP_ SDFHx1_ASAP7_75t_R + PLACED ( 23220 270 ) FS ;
    - u_ingress.tx_data_q\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 28080 0 ) N ;
    - u_ingress.tx_data_q\[1\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 30240 0 ) N ;
    - u_ingress.tx_data_q\[2\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 32400 0 ) N ;
    - u_ingress.tx_data_q\[3\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 34560 0 ) N ;
    - u_ingress.tx_data_q\[4\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 36720 0 ) N ;
    - u_ingress.tx_data_q\[5\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 29160 270 ) FS ;
    - u_ingress.tx_data_q\[6\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 31320 270 ) FS ;
    - u_ingress.tx_data_q\[7\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 33480 270 ) FS ;
    - u_ingress.tx_data_q\[8\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 35640 270 ) FS ;
    - u_ingress.tx_data_q\[9\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 37800 270 ) FS ;
    - u_rst_core_sync.stage_q\[0\]$_DFF_PN0_ DFFHQNx1_ASAP7_75t_R + PLACED ( 12042 540 ) N ;
    - u_rst_core_sync.stage_q\[1\]$_DFF_PN0_ DFFHQNx1_ASAP7_75t_R + PLACED ( 13338 540 ) N ;
    - clkbuf_core BUFx4_ASAP7_75t_R + PLACED ( 13986 810 ) FS ;
    - clkbuf_tx BUFx4_ASAP7_75t_R + PLACED ( 33966 810 ) FS ;
    - u_cg_filter0.u_icg ICGx1_ASAP7_75t_R + PLACED ( 11016 810 ) FS ;
    - spare_c0_inv_0 INVx1_ASAP7_75t_R + SOURCE DIST + PLACED ( 5022 1080 ) N ;
    - spare_c0_inv_1 INVx1_ASAP7_75t_R + SOURCE DIST + PLACED ( 5238 1080 ) N ;
    - spare_c0_nand2_0 NAND2xp67_ASAP7_75t_R + SOURCE DIST + PLACED ( 5454 1080 ) N ;
    - spare_c0_sdfh_0 SDFHx1_ASAP7_75t_R + SOURCE DIST + PLACED ( 6102 1080 ) N ;
    - spare_c0_tie_lo_0 TIELOx1_ASAP7_75t_R + SOURCE DIST + PLACED ( 7506 1080 ) N ;
    - spare_c0_tie_hi_0 TIEHIx1_ASAP7_75t_R + SOURCE DIST + PLACED ( 7722 1080 ) N ;
    - spare_c1_inv_0 INVx1_ASAP7_75t_R + SOURCE DIST + PLACED ( 17010 1080 ) N ;
    - spare_c1_inv_1 INVx1_ASAP7_75t_R + SOURCE DIST + PLACED ( 17226 1080 ) N ;
    - spare_c1_nand2_0 NAND2xp67_ASAP7_75t_R + SOURCE DIST + PLACED ( 17442 1080 ) N ;
    - spare_c1_sdfh_0 SDFHx1_ASAP7_75t_R + SOURCE DIST + PLACED ( 18090 1080 ) N ;
    - spare_c1_tie_lo_0 TIELOx1_ASAP7_75t_R + SOURCE DIST + PLACED ( 19494 1080 ) N ;
    - spare_c1_tie_hi_0 TIEHIx1_ASAP7_75t_R + SOURCE DIST + PLACED ( 19710 1080 ) N ;
    - spare_c2_inv_0 INVx1_ASAP7_75t_R + SOURCE DIST + PLACED ( 32022 1080 ) N ;
    - spare_c2_inv_1 INVx1_ASAP7_75t_R + SOURCE DIST + PLACED ( 32238 1080 ) N ;
    - spare_c2_nand2_0 NAND2xp67_ASAP7_75t_R + SOURCE DIST + PLACED ( 32454 1080 ) N ;
    - spare_c2_sdfh_0 SDFHx1_ASAP7_75t_R + SOURCE DIST + PLACED ( 33102 1080 ) N ;
    - spare_c2_tie_lo_0 TIELOx1_ASAP7_75t_R + SOURCE DIST + PLACED ( 34506 1080 ) N ;
    - spare_c2_tie_hi_0 TIEHIx1_ASAP7_75t_R + SOURCE DIST + PLACED ( 34722 1080 ) N ;
END COMPONENTS
PINS 2 ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 12000 2160 ) N ;
    - clk_tx + NET clk_tx + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 34000 2160 ) N ;
END PINS
NETS 13 ;
    - clk_core ( PIN clk_core ) ( clkbuf_core A ) + USE CLOCK ;
    - clk_tx ( PIN clk_tx ) ( clkbuf_tx A ) + USE CLOCK ;
    - clknet_core ( clkbuf_core Y )
      ( u_cg_filter0.u_icg CLK ) ( u_filter0.tap_q\[0\]$_DFFE_PP_ CLK ) ( u_filter0.tap_q\[1\]$_DFFE_PP_ CLK ) ( u_filter0.tap_q\[2\]$_DFFE_PP_ CLK )
      ( u_filter0.tap_q\[3\]$_DFFE_PP_ CLK ) ( u_filter0.tap_q\[4\]$_DFFE_PP_ CLK ) ( u_filter0.tap_q\[5\]$_DFFE_PP_ CLK ) ( u_filter0.tap_q\[6\]$_DFFE_PP_ CLK )
      ( u_filter0.tap_q\[7\]$_DFFE_PP_ CLK ) ( u_filter0.tap_q\[8\]$_DFFE_PP_ CLK ) ( u_filter0.tap_q\[9\]$_DFFE_PP_ CLK ) ( u_filter0.tap_q\[10\]$_DFFE_PP_ CLK )
      ( u_rst_core_sync.stage_q\[0\]$_DFF_PN0_ CLK ) ( u_rst_core_sync.stage_q\[1\]$_DFF_PN0_ CLK ) + USE CLOCK ;
    - clknet_filter0_gated ( u_cg_filter0.u_icg GCLK )
      ( u_filter0.tap_q\[11\]$_DFFE_PP_ CLK ) ( u_filter0.tap_q\[12\]$_DFFE_PP_ CLK ) ( u_filter0.tap_q\[13\]$_DFFE_PP_ CLK ) ( u_filter0.tap_q\[14\]$_DFFE_PP_ CLK )
      ( u_filter0.tap_q\[15\]$_DFFE_PP_ CLK ) ( u_filter0.tap_q\[16\]$_DFFE_PP_ CLK ) ( u_filter0.tap_q\[17\]$_DFFE_PP_ CLK ) ( u_filter0.tap_q\[18\]$_DFFE_PP_ CLK )
      ( u_filter0.tap_q\[19\]$_DFFE_PP_ CLK ) ( u_filter0.tap_q\[20\]$_DFFE_PP_ CLK ) ( u_filter0.tap_q\[21\]$_DFFE_PP_ CLK ) + USE CLOCK ;
    - clknet_tx ( clkbuf_tx Y )
      ( u_ingress.tx_data_q\[0\]$_DFF_P_ CLK ) ( u_ingress.tx_data_q\[1\]$_DFF_P_ CLK ) ( u_ingress.tx_data_q\[2\]$_DFF_P_ CLK ) ( u_ingress.tx_data_q\[3\]$_DFF_P_ CLK )
      ( u_ingress.tx_data_q\[4\]$_DFF_P_ CLK ) ( u_ingress.tx_data_q\[5\]$_DFF_P_ CLK ) ( u_ingress.tx_data_q\[6\]$_DFF_P_ CLK ) ( u_ingress.tx_data_q\[7\]$_DFF_P_ CLK )
      ( u_ingress.tx_data_q\[8\]$_DFF_P_ CLK ) ( u_ingress.tx_data_q\[9\]$_DFF_P_ CLK ) + USE CLOCK ;
    - spare_c0_tie_lo_0_net ( spare_c0_tie_lo_0 L ) ( spare_c0_inv_0 A ) ( spare_c0_inv_1 A ) ( spare_c0_sdfh_0 CLK ) ( spare_c0_sdfh_0 D ) ( spare_c0_sdfh_0 SE ) ( spare_c0_sdfh_0 SI ) + USE SIGNAL
      + ROUTED M2 ( 5103 1188 ) ( 7587 * )
      NEW M1 ( 5103 1134 ) ( * 1188 ) VIA12
      NEW M1 ( 5319 1134 ) ( * 1188 ) VIA12
      NEW M1 ( 6183 1134 ) ( * 1188 ) VIA12
      NEW M1 ( 7587 1134 ) ( * 1188 ) VIA12 ;
    - spare_c0_tie_hi_0_net ( spare_c0_tie_hi_0 H ) ( spare_c0_nand2_0 A ) ( spare_c0_nand2_0 B ) + USE SIGNAL
      + ROUTED M2 ( 5535 1242 ) ( 7803 * )
      NEW M1 ( 5535 1134 ) ( * 1242 ) VIA12
      NEW M1 ( 7803 1134 ) ( * 1242 ) VIA12 ;
    - spare_c1_tie_lo_0_net ( spare_c1_tie_lo_0 L ) ( spare_c1_inv_0 A ) ( spare_c1_inv_1 A ) ( spare_c1_sdfh_0 CLK ) ( spare_c1_sdfh_0 SE ) ( spare_c1_sdfh_0 SI ) + USE SIGNAL
      + ROUTED M2 ( 17091 1188 ) ( 19575 * )
      NEW M1 ( 17091 1134 ) ( * 1188 ) VIA12
      NEW M1 ( 17307 1134 ) ( * 1188 ) VIA12
      NEW M1 ( 18171 1134 ) ( * 1188 ) VIA12
      NEW M1 ( 19575 1134 ) ( * 1188 ) VIA12 ;
    - spare_c1_tie_hi_0_net ( spare_c1_tie_hi_0 H ) ( spare_c1_nand2_0 A ) ( spare_c1_nand2_0 B ) + USE SIGNAL
      + ROUTED M2 ( 17523 1242 ) ( 19791 * )
      NEW M1 ( 17523 1134 ) ( * 1242 ) VIA12
      NEW M1 ( 19791 1134 ) ( * 1242 ) VIA12 ;
    - eco_c1_sdfh_0_d ( spare_c1_sdfh_0 D ) ( u_filter0.tap_q\[17\]$_DFFE_PP_ QN ) + USE SIGNAL ;
    - eco_c1_sdfh_0_qn ( spare_c1_sdfh_0 QN ) ( u_filter0.tap_q\[18\]$_DFFE_PP_ SI ) + USE SIGNAL ;
    - spare_c2_tie_lo_0_net ( spare_c2_tie_lo_0 L ) ( spare_c2_inv_0 A ) ( spare_c2_inv_1 A ) ( spare_c2_sdfh_0 CLK ) ( spare_c2_sdfh_0 D ) ( spare_c2_sdfh_0 SE ) ( spare_c2_sdfh_0 SI ) + USE SIGNAL
      + ROUTED M2 ( 32103 1188 ) ( 34587 * )
      NEW M1 ( 32103 1134 ) ( * 1188 ) VIA12
      NEW M1 ( 32319 1134 ) ( * 1188 ) VIA12
      NEW M1 ( 33183 1134 ) ( * 1188 ) VIA12
      NEW M1 ( 34587 1134 ) ( * 1188 ) VIA12 ;
    - spare_c2_tie_hi_0_net ( spare_c2_tie_hi_0 H ) ( spare_c2_nand2_0 A ) ( spare_c2_nand2_0 B ) + USE SIGNAL
      + ROUTED M2 ( 32535 1242 ) ( 34803 * )
      NEW M1 ( 32535 1134 ) ( * 1242 ) VIA12
      NEW M1 ( 34803 1134 ) ( * 1242 ) VIA12 ;
END NETS
END DESIGN
