# ==================================================================
# check_cells_clean.def
# Placed cells that pass the approved list check
# ==================================================================

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN clean ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
COMPONENTS 7 ;
    - u_ram fakeram_256x64 + PLACED ( 0 0 ) N ;
    - u_nand NAND2x1_ASAP7_75t_R + PLACED ( 2000 0 ) N ;
    - u_inv INVx1_ASAP7_75t_SL + PLACED ( 2200 0 ) N ;
    - u_flop DFFHQNx1_ASAP7_75t_L + PLACED ( 2400 0 ) N ;
    - u_buf BUFx2_ASAP7_75t_L + PLACED ( 2800 0 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_R + FIXED ( 3000 0 ) N ;
    - FILLER_0 FILLERxp5_ASAP7_75t_SL + PLACED ( 3100 0 ) N ;
END COMPONENTS
END DESIGN
