# Own case for eco/spares/check_spares.py, bad on purpose: spare_g02_nor0 stands 18 um from the rest of its group, so check_spares must fail on radius alone.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN spares_bad_radius_wide ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 80000 50000 ) ;
COMPONENTS 17 ;
    - u_ram fakeram7_256x32 + FIXED ( 70000 4000 ) N ;
    - tap_0 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 79000 49000 ) N ;
    - decap_0 DECAPx1_ASAP7_75t_R + SOURCE DIST + PLACED ( 100 49000 ) N ;
    - filler_0 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 79000 100 ) N ;
    - u_ff SDFHx1_ASAP7_75t_R + PLACED ( 10000 10260 ) N ;
    - u_inv INVx1_ASAP7_75t_R + PLACED ( 20000 10260 ) FS ;
    - u_buf BUFx2_ASAP7_75t_R
      + SOURCE TIMING
      + PLACED ( 25000 15000 ) FN ;
    - u_nand NAND2x1_ASAP7_75t_R + PLACED ( 30000 20000 ) E ;
    - u_tie TIELOx1_ASAP7_75t_R + PLACED ( 30500 20000 ) N ;
    - spare_g01_tielo TIELOx1_ASAP7_75t_R + PLACED ( 11000 11880 ) N ;
    - spare_g01_tiehi TIEHIx1_ASAP7_75t_R + PLACED ( 11162 11880 ) N ;
    - spare_g01_sdfh0 SDFHx1_ASAP7_75t_R + PLACED ( 9500 12150 ) FS ;
    - spare_g01_inv1 INVx1_ASAP7_75t_R + PLACED ( 11324 11880 ) N ;
    - spare_g01_nand0 NAND2x1_ASAP7_75t_R + PLACED ( 11486 11880 ) N ;
    - spare_g02_tielo TIELOx1_ASAP7_75t_R + PLACED ( 40000 19980 ) N ;
    - spare_g02_dff0 DFFHQNx1_ASAP7_75t_R + PLACED ( 40162 19980 ) N ;
    - spare_g02_nor0 NOR2x1_ASAP7_75t_R + PLACED ( 58000 20250 ) FS ;
END COMPONENTS
PINS 3 ;
    - in0 + NET n_b + DIRECTION INPUT + USE SIGNAL ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL ;
    - out0 + NET n_y + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 9 ;
    - n_q ( u_ff QN ) ( u_inv A ) + USE SIGNAL
      + ROUTED M2 ( 10500 10400 ) ( 20100 * )
      NEW M1 ( 10500 10400 ) VIA12 ;
    - n_a ( u_inv Y ) ( u_nand A )
      ( u_buf A ) + USE SIGNAL ;
    - n_b ( PIN in0 ) ( u_nand B ) ( u_ff D ) + USE SIGNAL ;
    - clk ( PIN clk ) ( u_ff CLK ) + USE CLOCK ;
    - n_y ( u_nand Y ) ( PIN out0 ) + USE SIGNAL ;
    - n_t ( u_tie L ) ( u_ff SE ) ( u_ff SI ) + USE SIGNAL ;
    - spare_g01_lo ( spare_g01_tielo L ) ( spare_g01_sdfh0 CLK ) ( spare_g01_sdfh0 D ) ( spare_g01_sdfh0 SE )
      ( spare_g01_sdfh0 SI ) ( spare_g01_inv1 A ) + USE SIGNAL
      + ROUTED M1 ( 11081 12015 ) ( 11405 * ) ;
    - spare_g01_hi ( spare_g01_tiehi H ) ( spare_g01_nand0 A ) ( spare_g01_nand0 B ) + USE SIGNAL ;
    - spare_g02_lo ( spare_g02_tielo L ) ( spare_g02_dff0 CLK ) ( spare_g02_dff0 D ) ( spare_g02_nor0 A )
      ( spare_g02_nor0 B ) + USE SIGNAL ;
END NETS
END DESIGN
