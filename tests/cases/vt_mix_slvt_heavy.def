VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN vt_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 5000 ) ;
COMPONENTS 12 ;
    - tap_0 TAPCELL_ASAP7_75t_R + FIXED ( 0 1080 ) N ;
    - tap_1 TAPCELL_ASAP7_75t_R + FIXED ( 0 2160 ) FS ;
    - fill_0 FILLER_ASAP7_75t_R + PLACED ( 9000 1080 ) N ;
    - decap_0 DECAPx2_ASAP7_75t_R + PLACED ( 8000 1080 ) N ;
    - select_0 NAND2xp5_ASAP7_75t_SL + PLACED ( 1000 1080 ) N ;
    - select_1 NAND2xp5_ASAP7_75t_SL + PLACED ( 1500 1080 ) N ;
    - select_2 NOR2xp33_ASAP7_75t_SL + PLACED ( 2000 1080 ) N ;
    - bypass_0 AO22x1_ASAP7_75t_L + PLACED ( 3000 1080 ) N ;
    - data_reg_0 DFFHQNx1_ASAP7_75t_R + PLACED ( 1000 2160 ) FS ;
    - data_reg_1 DFFHQNx1_ASAP7_75t_R + PLACED ( 2500 2160 ) FS ;
    - hold_0 BUFx2_ASAP7_75t_R + PLACED ( 4000 2160 ) FS ;
    - spare_0 INVx1_ASAP7_75t_SL ;
END COMPONENTS
END DESIGN
