VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bongora_rsd ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
COMPONENTS 7 ;
    - u_a INVx1_ASAP7_75t_SL + PLACED ( 1000 1080 ) N ;
    - u_b BUFx2_ASAP7_75t_SL + PLACED ( 2000 1080 ) N ;
    - u_c NAND2xp5_ASAP7_75t_R + PLACED ( 3000 1080 ) N ;
    - u_d DFFHQNx1_ASAP7_75t_L + PLACED ( 4000 1080 ) N ;
    - u_e XOR2xp5_ASAP7_75t_R + PLACED ( 5000 1080 ) N ;
    - tap_0 TAPCELL_ASAP7_75t_R + FIXED ( 0 1080 ) N ;
    - u_ram fakeregfile_128x64 + FIXED ( 6000 2000 ) N ;
END COMPONENTS
END DESIGN
