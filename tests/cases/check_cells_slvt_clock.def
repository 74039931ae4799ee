# ==================================================================
# check_cells_slvt_clock.def
# SLVT buffers on clock nets of USE CLOCK
# ==================================================================

# Every cell is approved and the SLVT share is 20%, so only the clock
# rule fails, on u_clk_root and u_clk_leaf
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN slvt_clock ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
COMPONENTS 10 ;
    - u_clk_root BUFx24_ASAP7_75t_SL + PLACED ( 2000 0 ) N ;
    - u_clk_leaf BUFx16f_ASAP7_75t_SL + PLACED ( 4000 0 ) N ;
    - u_flop_0 DFFHQNx1_ASAP7_75t_R + PLACED ( 6000 0 ) N ;
    - u_flop_1 DFFHQNx1_ASAP7_75t_R + PLACED ( 7200 0 ) N ;
    - u_nand NAND2x1_ASAP7_75t_R + PLACED ( 2000 270 ) FS ;
    - u_nor NOR2x1_ASAP7_75t_R + PLACED ( 2400 270 ) FS ;
    - u_xor XOR2x1_ASAP7_75t_R + PLACED ( 2800 270 ) FS ;
    - u_and AND2x2_ASAP7_75t_R + PLACED ( 3600 270 ) FS ;
    - u_inv_0 INVx1_ASAP7_75t_R + PLACED ( 4200 270 ) FS ;
    - u_inv_1 INVx1_ASAP7_75t_R + PLACED ( 4400 270 ) FS ;
END COMPONENTS
PINS 6 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE CLOCK ;
    - in_a + NET in_a + DIRECTION INPUT + USE SIGNAL ;
    - in_b + NET in_b + DIRECTION INPUT + USE SIGNAL ;
    - in_c + NET in_c + DIRECTION INPUT + USE SIGNAL ;
    - out_0 + NET out_0 + DIRECTION OUTPUT + USE SIGNAL ;
    - out_1 + NET out_1 + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 14 ;
    - core_clk ( PIN core_clk ) ( u_clk_root A ) + USE CLOCK ;
    - clk_root ( u_clk_root Y ) ( u_clk_leaf A ) + USE CLOCK ;
    - clk_leaf ( u_clk_leaf Y ) ( u_flop_0 CLK ) ( u_flop_1 CLK ) + USE CLOCK ;
    - in_a ( PIN in_a ) ( u_nand A ) ( u_nor A ) + USE SIGNAL ;
    - in_b ( PIN in_b ) ( u_nand B ) ( u_nor B ) + USE SIGNAL ;
    - in_c ( PIN in_c ) ( u_and B ) + USE SIGNAL ;
    - n_nand ( u_nand Y ) ( u_xor A ) + USE SIGNAL ;
    - n_nor ( u_nor Y ) ( u_xor B ) + USE SIGNAL ;
    - d_0 ( u_xor Y ) ( u_flop_0 D ) + USE SIGNAL ;
    - q_0 ( u_flop_0 QN ) ( u_and A ) ( u_inv_0 A ) + USE SIGNAL ;
    - d_1 ( u_and Y ) ( u_flop_1 D ) + USE SIGNAL ;
    - q_1 ( u_flop_1 QN ) ( u_inv_1 A ) + USE SIGNAL ;
    - out_0 ( u_inv_0 Y ) ( PIN out_0 ) + USE SIGNAL ;
    - out_1 ( u_inv_1 Y ) ( PIN out_1 ) + USE SIGNAL ;
END NETS
END DESIGN
