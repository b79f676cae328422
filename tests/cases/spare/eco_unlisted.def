VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN spare_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 64800 23760 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 1120 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 2430 FS DO 1120 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 2160 2700 N DO 1120 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 2160 2970 FS DO 1120 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 2160 3240 N DO 1120 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 2160 3510 FS DO 1120 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 2160 3780 N DO 1120 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 2160 4050 FS DO 1120 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 2160 4320 N DO 1120 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 2160 4590 FS DO 1120 BY 1 STEP 54 0 ;
ROW ROW_10 asap7sc7p5t 2160 4860 N DO 1120 BY 1 STEP 54 0 ;
ROW ROW_11 asap7sc7p5t 2160 5130 FS DO 1120 BY 1 STEP 54 0 ;
ROW ROW_12 asap7sc7p5t 2160 5400 N DO 1120 BY 1 STEP 54 0 ;
ROW ROW_13 asap7sc7p5t 2160 5670 FS DO 1120 BY 1 STEP 54 0 ;
ROW ROW_14 asap7sc7p5t 2160 5940 N DO 1120 BY 1 STEP 54 0 ;
ROW ROW_15 asap7sc7p5t 2160 6210 FS DO 1120 BY 1 STEP 54 0 ;
ROW ROW_16 asap7sc7p5t 2160 6480 N DO 1120 BY 1 STEP 54 0 ;
ROW ROW_17 asap7sc7p5t 2160 6750 FS DO 1120 BY 1 STEP 54 0 ;
ROW ROW_18 asap7sc7p5t 2160 7020 N DO 1120 BY 1 STEP 54 0 ;
ROW ROW_19 asap7sc7p5t 2160 7290 FS DO 1120 BY 1 STEP 54 0 ;
ROW ROW_20 asap7sc7p5t 2160 7560 N DO 1120 BY 1 STEP 54 0 ;
ROW ROW_21 asap7sc7p5t 2160 7830 FS DO 1120 BY 1 STEP 54 0 ;
ROW ROW_22 asap7sc7p5t 2160 8100 N DO 1120 BY 1 STEP 54 0 ;
ROW ROW_23 asap7sc7p5t 2160 8370 FS DO 1120 BY 1 STEP 54 0 ;
ROW ROW_24 asap7sc7p5t 2160 8640 N DO 1120 BY 1 STEP 54 0 ;
ROW ROW_25 asap7sc7p5t 2160 8910 FS DO 1120 BY 1 STEP 54 0 ;
ROW ROW_26 asap7sc7p5t 2160 9180 N DO 1120 BY 1 STEP 54 0 ;
ROW ROW_27 asap7sc7p5t 2160 9450 FS DO 1120 BY 1 STEP 54 0 ;
ROW ROW_28 asap7sc7p5t 2160 9720 N DO 1120 BY 1 STEP 54 0 ;
ROW ROW_29 asap7sc7p5t 2160 9990 FS DO 1120 BY 1 STEP 54 0 ;
ROW ROW_30 asap7sc7p5t 2160 10260 N DO 1120 BY 1 STEP 54 0 ;
ROW ROW_31 asap7sc7p5t 2160 10530 FS DO 1120 BY 1 STEP 54 0 ;
ROW ROW_32 asap7sc7p5t 2160 10800 N DO 1120 BY 1 STEP 54 0 ;
ROW ROW_33 asap7sc7p5t 2160 11070 FS DO 1120 BY 1 STEP 54 0 ;
ROW ROW_34 asap7sc7p5t 2160 11340 N DO 1120 BY 1 STEP 54 0 ;
ROW ROW_35 asap7sc7p5t 2160 11610 FS DO 1120 BY 1 STEP 54 0 ;
ROW ROW_36 asap7sc7p5t 2160 11880 N DO 1120 BY 1 STEP 54 0 ;
ROW ROW_37 asap7sc7p5t 2160 12150 FS DO 1120 BY 1 STEP 54 0 ;
ROW ROW_38 asap7sc7p5t 2160 12420 N DO 1120 BY 1 STEP 54 0 ;
ROW ROW_39 asap7sc7p5t 2160 12690 FS DO 1120 BY 1 STEP 54 0 ;
ROW ROW_40 asap7sc7p5t 2160 12960 N DO 1120 BY 1 STEP 54 0 ;
ROW ROW_41 asap7sc7p5t 2160 13230 FS DO 1120 BY 1 STEP 54 0 ;
ROW ROW_42 asap7sc7p5t 2160 13500 N DO 1120 BY 1 STEP 54 0 ;
ROW ROW_43 asap7sc7p5t 2160 13770 FS DO 1120 BY 1 STEP 54 0 ;
ROW ROW_44 asap7sc7p5t 2160 14040 N DO 1120 BY 1 STEP 54 0 ;
ROW ROW_45 asap7sc7p5t 2160 14310 FS DO 1120 BY 1 STEP 54 0 ;
ROW ROW_46 asap7sc7p5t 2160 14580 N DO 1120 BY 1 STEP 54 0 ;
ROW ROW_47 asap7sc7p5t 2160 14850 FS DO 1120 BY 1 STEP 54 0 ;
ROW ROW_48 asap7sc7p5t 2160 15120 N DO 1120 BY 1 STEP 54 0 ;
ROW ROW_49 asap7sc7p5t 2160 15390 FS DO 1120 BY 1 STEP 54 0 ;
ROW ROW_50 asap7sc7p5t 2160 15660 N DO 1120 BY 1 STEP 54 0 ;
ROW ROW_51 asap7sc7p5t 2160 15930 FS DO 1120 BY 1 STEP 54 0 ;
ROW ROW_52 asap7sc7p5t 2160 16200 N DO 1120 BY 1 STEP 54 0 ;
ROW ROW_53 asap7sc7p5t 2160 16470 FS DO 1120 BY 1 STEP 54 0 ;
ROW ROW_54 asap7sc7p5t 2160 16740 N DO 1120 BY 1 STEP 54 0 ;
ROW ROW_55 asap7sc7p5t 2160 17010 FS DO 1120 BY 1 STEP 54 0 ;
ROW ROW_56 asap7sc7p5t 2160 17280 N DO 1120 BY 1 STEP 54 0 ;
ROW ROW_57 asap7sc7p5t 2160 17550 FS DO 1120 BY 1 STEP 54 0 ;
ROW ROW_58 asap7sc7p5t 2160 17820 N DO 1120 BY 1 STEP 54 0 ;
ROW ROW_59 asap7sc7p5t 2160 18090 FS DO 1120 BY 1 STEP 54 0 ;
ROW ROW_60 asap7sc7p5t 2160 18360 N DO 1120 BY 1 STEP 54 0 ;
ROW ROW_61 asap7sc7p5t 2160 18630 FS DO 1120 BY 1 STEP 54 0 ;
ROW ROW_62 asap7sc7p5t 2160 18900 N DO 1120 BY 1 STEP 54 0 ;
ROW ROW_63 asap7sc7p5t 2160 19170 FS DO 1120 BY 1 STEP 54 0 ;
ROW ROW_64 asap7sc7p5t 2160 19440 N DO 1120 BY 1 STEP 54 0 ;
ROW ROW_65 asap7sc7p5t 2160 19710 FS DO 1120 BY 1 STEP 54 0 ;
ROW ROW_66 asap7sc7p5t 2160 19980 N DO 1120 BY 1 STEP 54 0 ;
ROW ROW_67 asap7sc7p5t 2160 20250 FS DO 1120 BY 1 STEP 54 0 ;
ROW ROW_68 asap7sc7p5t 2160 20520 N DO 1120 BY 1 STEP 54 0 ;
ROW ROW_69 asap7sc7p5t 2160 20790 FS DO 1120 BY 1 STEP 54 0 ;
ROW ROW_70 asap7sc7p5t 2160 21060 N DO 1120 BY 1 STEP 54 0 ;
ROW ROW_71 asap7sc7p5t 2160 21330 FS DO 1120 BY 1 STEP 54 0 ;
COMPONENTS 37 ;
    - u_ram_a testram_32x8 + PLACED ( 20088 2160 ) N ;
    - u_rom_b testrom_32x8 + PLACED ( 44064 13500 ) N ;
    - clkbuf_0 BUFx4_ASAP7_75t_R + PLACED ( 34020 8100 ) N ;
    - clkbuf_1_0 BUFx4_ASAP7_75t_R + PLACED ( 9990 8910 ) FS ;
    - clkbuf_1_1 BUFx4_ASAP7_75t_R + PLACED ( 30996 17010 ) FS ;
    - clkinv_1_2a INVx1_ASAP7_75t_R + PLACED ( 50004 5940 ) N ;
    - clkinv_1_2b INVx1_ASAP7_75t_R + PLACED ( 54000 10530 ) FS ;
    - u_gate ICGx1_ASAP7_75t_R + PLACED ( 11988 14040 ) N ;
    - u_logic_0 NAND2x1_ASAP7_75t_R + PLACED ( 5022 5130 ) FS ;
    - u_logic_1 INVx1_ASAP7_75t_R + PLACED ( 30024 19440 ) N ;
    - u_logic_2 NAND2x1_ASAP7_75t_R + PLACED ( 57024 18090 ) FS ;
    - u_reg_0 SDFHx1_ASAP7_75t_R + PLACED ( 9990 10530 ) FS ;
    - u_reg_1 SDFHx1_ASAP7_75t_R + PLACED ( 32994 17550 ) FS ;
    - u_reg_2 SDFHx1_ASAP7_75t_R + PLACED ( 55998 5130 ) FS ;
    - u_reg_g SDFHx1_ASAP7_75t_R + PLACED ( 13014 15120 ) N ;
    - hold_0 BUFx4_ASAP7_75t_R + PLACED ( 18792 2430 ) FS ;
    - PHY_TAP_71 TAPCELL_ASAP7_75t_R + SOURCE DIST + PLACED ( 2160 21330 ) FS ;
    - FILLER_71_2 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 2268 21330 ) FS ;
    - DECAP_71_3 DECAPx1_ASAP7_75t_R + SOURCE DIST + PLACED ( 2376 21330 ) FS ;
    - spare_01_tielo TIELOx1_ASAP7_75t_R + PLACED ( 7020 7830 ) FS ;
    - spare_01_tiehi TIEHIx1_ASAP7_75t_R + PLACED ( 7182 7830 ) FS ;
    - spare_01_nand2_0 NAND2x1_ASAP7_75t_R + PLACED ( 7344 7830 ) FS ;
    - spare_01_nor2_0 NOR2x1_ASAP7_75t_R + PLACED ( 7668 7830 ) FS ;
    - spare_01_inv_0 INVx1_ASAP7_75t_R + PLACED ( 7992 7830 ) FS ;
    - spare_01_flop_0 SDFHx1_ASAP7_75t_R + PLACED ( 8154 7830 ) FS ;
    - spare_02_tielo TIELOx1_ASAP7_75t_R + PLACED ( 28512 15660 ) N ;
    - spare_02_tiehi TIEHIx1_ASAP7_75t_R + PLACED ( 28674 15660 ) N ;
    - spare_02_nand2_0 NAND2x1_ASAP7_75t_R + PLACED ( 28836 15660 ) N ;
    - spare_02_nor2_0 NOR2x1_ASAP7_75t_R + PLACED ( 29160 15660 ) N ;
    - spare_02_inv_0 INVx1_ASAP7_75t_R + PLACED ( 29484 15660 ) N ;
    - spare_02_flop_0 SDFHx1_ASAP7_75t_R + PLACED ( 29646 15660 ) N ;
    - spare_03_tielo TIELOx1_ASAP7_75t_R + PLACED ( 52974 11610 ) FS ;
    - spare_03_tiehi TIEHIx1_ASAP7_75t_R + PLACED ( 53136 11610 ) FS ;
    - spare_03_nand2_0 NAND2x1_ASAP7_75t_R + PLACED ( 53298 11610 ) FS ;
    - spare_03_nor2_0 NOR2x1_ASAP7_75t_R + PLACED ( 53622 11610 ) FS ;
    - spare_03_inv_0 INVx1_ASAP7_75t_R + PLACED ( 53946 11610 ) FS ;
    - spare_03_flop_0 SDFHx1_ASAP7_75t_R + PLACED ( 54108 11610 ) FS ;
END COMPONENTS
PINS 5 ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 12000 ) N ;
    - en + NET en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 12000 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 12000 ) N ;
    - scan_in + NET scan_in + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 12000 ) N ;
    - din + NET din + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 12000 ) N ;
END PINS
BLOCKAGES 2 ;
    - PLACEMENT + SOFT RECT ( 18738 2160 ) ( 19548 12960 ) ;
    - PLACEMENT + SOFT RECT ( 42444 13500 ) ( 43524 21600 ) ;
END BLOCKAGES
NETS 25 ;
    - clk ( PIN clk ) ( clkbuf_0 A ) + USE CLOCK ;
    - clknet_0 ( clkbuf_0 Y ) ( clkbuf_1_0 A ) ( clkbuf_1_1 A )
      ( clkinv_1_2a A ) ( u_gate CLK ) + USE CLOCK ;
    - clknet_1_0 ( clkbuf_1_0 Y ) ( u_reg_0 CLK ) ( spare_01_flop_0 CLK ) + USE CLOCK ;
    - clknet_1_1 ( clkbuf_1_1 Y ) ( u_reg_1 CLK ) ( spare_02_flop_0 CLK ) + USE CLOCK ;
    - clknet_1_2n ( clkinv_1_2a Y ) ( clkinv_1_2b A ) + USE CLOCK ;
    - clknet_1_2 ( clkinv_1_2b Y ) ( u_reg_2 CLK ) ( spare_03_flop_0 CLK ) + USE CLOCK ;
    - gclk ( u_gate GCLK ) ( u_reg_g CLK ) + USE CLOCK ;
    - en ( PIN en ) ( u_gate ENA ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( u_gate SE ) ( u_reg_0 SE )
      ( u_reg_1 SE ) ( u_reg_2 SE ) ( u_reg_g SE ) + USE SIGNAL ;
    - scan_in ( PIN scan_in ) ( u_reg_0 SI ) + USE SIGNAL ;
    - n_0 ( u_logic_0 Y ) ( u_reg_0 D ) ( spare_01_inv_0 A ) + USE SIGNAL ;
    - n_1 ( u_reg_0 QN ) ( u_logic_0 A ) ( u_logic_0 B )
      ( u_logic_1 A ) ( u_reg_1 SI ) + USE SIGNAL ;
    - n_2 ( u_logic_1 Y ) ( u_logic_2 A ) ( spare_02_nor2_0 A ) + USE SIGNAL ;
    - n_3 ( u_logic_2 Y ) ( u_reg_2 D ) ( u_reg_g D )
      ( hold_0 A ) ( spare_03_flop_0 D ) + USE SIGNAL ;
    - din ( PIN din ) ( u_ram_a din ) + USE SIGNAL ;
    - n_4 ( hold_0 Y ) ( u_rom_b addr[0] ) + USE SIGNAL ;
    - spare_01_lo ( spare_01_tielo L ) ( spare_01_nand2_0 A ) ( spare_01_nand2_0 B )
      ( spare_01_flop_0 D ) ( spare_01_flop_0 SI ) ( spare_01_flop_0 SE )
      + USE SIGNAL
      + ROUTED M2 ( 1000 1000 ) ( 2000 * )
      NEW M1 ( 1000 1000 ) VIA12 ;
    - spare_01_hi ( spare_01_tiehi H ) ( spare_01_nor2_0 A ) ( spare_01_nor2_0 B ) + USE SIGNAL ;
    - spare_02_lo ( spare_02_tielo L ) ( spare_02_nand2_0 A ) ( spare_02_nand2_0 B )
      ( spare_02_inv_0 A ) ( spare_02_flop_0 D ) ( spare_02_flop_0 SI )
      ( spare_02_flop_0 SE ) ( spare_02_nor2_0 B )
      + USE SIGNAL
      + ROUTED M2 ( 1000 1000 ) ( 2000 * )
      NEW M1 ( 1000 1000 ) VIA12 ;
    - spare_02_hi ( spare_02_tiehi H ) + USE SIGNAL ;
    - spare_03_lo ( spare_03_tielo L ) ( spare_03_nand2_0 A ) ( spare_03_nand2_0 B )
      ( spare_03_inv_0 A ) ( spare_03_flop_0 SI ) ( spare_03_flop_0 SE )
      + USE SIGNAL
      + ROUTED M2 ( 1000 1000 ) ( 2000 * )
      NEW M1 ( 1000 1000 ) VIA12 ;
    - spare_03_hi ( spare_03_tiehi H ) ( spare_03_nor2_0 A ) ( spare_03_nor2_0 B ) + USE SIGNAL ;
    - spare_01_nand2_0_y ( spare_01_nand2_0 Y ) + USE SIGNAL ;
    - eco2_n2b ( spare_02_nor2_0 Y ) ( u_reg_1 D ) + USE SIGNAL ;
    - eco2_q ( spare_03_flop_0 QN ) ( u_logic_2 B ) + USE SIGNAL ;
END NETS
END DESIGN
