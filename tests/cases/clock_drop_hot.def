VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN clock_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 5000 ) ;
COMPONENTS 7 ;
    - tap_0 TAPCELL_ASAP7_75t_R + PLACED ( 0 1080 ) N ;
    - clkbuf_root BUFx4_ASAP7_75t_R + SOURCE TIMING + PLACED ( 1000 1080 ) N ;
    - clkinv_a INVx4_ASAP7_75t_R + SOURCE TIMING + PLACED ( 2000 1080 ) N ;
    - clkinv_b INVx4_ASAP7_75t_R + SOURCE TIMING + PLACED ( 2500 1080 ) N ;
    - ctl_gate ICGx1_ASAP7_75t_R + PLACED ( 4000 1080 ) N ;
    - core_reg DFFHQNx1_ASAP7_75t_R + PLACED ( 6000 1080 ) N ;
    - ctl_reg DFFHQNx1_ASAP7_75t_R + PLACED ( 8000 1080 ) N ;
END COMPONENTS
PINS 5 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL ;
    - ctl_phase + NET ctl_phase + DIRECTION INPUT + USE SIGNAL ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL ;
    - d + NET d + DIRECTION INPUT + USE SIGNAL ;
    - q + NET q + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 8 ;
    - clk ( PIN clk ) ( clkbuf_root A ) + USE CLOCK ;
    - clk_root ( clkbuf_root Y ) ( clkinv_a A ) ( ctl_gate CLK ) + USE CLOCK ;
    - clk_inverted ( clkinv_a Y ) ( clkinv_b A ) + USE CLOCK ;
    - clk_leaf ( clkinv_b Y ) ( core_reg CLK ) + USE CLOCK ;
    - ctl_clk ( ctl_gate GCLK ) ( ctl_reg CLK ) + USE CLOCK ;
    - ctl_phase ( PIN ctl_phase ) ( ctl_gate ENA ) ;
    - scan_en ( PIN scan_en ) ( ctl_gate SE ) ;
    - d ( PIN d ) ( core_reg D ) ( ctl_reg D ) ;
END NETS
END DESIGN
