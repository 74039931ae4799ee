# ==================================================================
# check_cells_slvt_traced.def
# SLVT cells on clock nets found only by the trace
# ==================================================================

# No net is of USE CLOCK, as before the clock tree. The trace from
# core_clk and ring_clk must find u_gate_inv after the clock gate and
# u_mux_buf after the clock mux, and pass u_out_buf after a flop.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN slvt_traced ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
COMPONENTS 13 ;
    - u_gate ICGx1_ASAP7_75t_R + PLACED ( 2000 0 ) N ;
    - u_gate_inv INVx2_ASAP7_75t_SL + PLACED ( 3400 0 ) N ;
    - u_flop_0 DFFHQNx1_ASAP7_75t_R + PLACED ( 3800 0 ) N ;
    - u_select_n INVx1_ASAP7_75t_R + PLACED ( 2000 270 ) FS ;
    - u_clock_mux AO22x1_ASAP7_75t_R + PLACED ( 2200 270 ) FS ;
    - u_mux_buf BUFx2_ASAP7_75t_SL + PLACED ( 2800 270 ) FS ;
    - u_flop_1 DFFHQNx1_ASAP7_75t_R + PLACED ( 3200 270 ) FS ;
    - u_out_buf BUFx2_ASAP7_75t_SL + PLACED ( 5000 0 ) N ;
    - u_nand NAND2x1_ASAP7_75t_R + PLACED ( 2000 540 ) N ;
    - u_nor NOR2x1_ASAP7_75t_R + PLACED ( 2400 540 ) N ;
    - u_or OR2x2_ASAP7_75t_R + PLACED ( 2800 540 ) N ;
    - u_inv INVx1_ASAP7_75t_R + PLACED ( 3400 540 ) N ;
    - u_xor XOR2x1_ASAP7_75t_R + PLACED ( 3600 540 ) N ;
END COMPONENTS
PINS 9 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL ;
    - ring_clk + NET ring_clk + DIRECTION INPUT + USE SIGNAL ;
    - scan_mode + NET scan_mode + DIRECTION INPUT + USE SIGNAL ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL ;
    - in_a + NET in_a + DIRECTION INPUT + USE SIGNAL ;
    - in_b + NET in_b + DIRECTION INPUT + USE SIGNAL ;
    - in_c + NET in_c + DIRECTION INPUT + USE SIGNAL ;
    - out_0 + NET out_0 + DIRECTION OUTPUT + USE SIGNAL ;
    - out_1 + NET out_1 + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 20 ;
    - core_clk ( PIN core_clk ) ( u_gate CLK ) ( u_clock_mux A2 ) + USE SIGNAL ;
    - ring_clk ( PIN ring_clk ) ( u_clock_mux B2 ) + USE SIGNAL ;
    - scan_mode ( PIN scan_mode ) ( u_clock_mux A1 ) ( u_select_n A ) + USE SIGNAL ;
    - scan_mode_n ( u_select_n Y ) ( u_clock_mux B1 ) + USE SIGNAL ;
    - mux_clk ( u_clock_mux Y ) ( u_mux_buf A ) + USE SIGNAL ;
    - ring_side_clk ( u_mux_buf Y ) ( u_flop_1 CLK ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( u_gate SE ) + USE SIGNAL ;
    - enable ( u_or Y ) ( u_gate ENA ) + USE SIGNAL ;
    - gclk ( u_gate GCLK ) ( u_gate_inv A ) + USE SIGNAL ;
    - gclk_n ( u_gate_inv Y ) ( u_flop_0 CLK ) + USE SIGNAL ;
    - in_a ( PIN in_a ) ( u_nand A ) ( u_nor A ) + USE SIGNAL ;
    - in_b ( PIN in_b ) ( u_nand B ) ( u_or A ) + USE SIGNAL ;
    - in_c ( PIN in_c ) ( u_or B ) ( u_xor B ) + USE SIGNAL ;
    - d_0 ( u_nand Y ) ( u_flop_0 D ) + USE SIGNAL ;
    - q_0 ( u_flop_0 QN ) ( u_out_buf A ) ( u_nor B ) + USE SIGNAL ;
    - out_0 ( u_out_buf Y ) ( PIN out_0 ) + USE SIGNAL ;
    - d_1 ( u_nor Y ) ( u_flop_1 D ) + USE SIGNAL ;
    - q_1 ( u_flop_1 QN ) ( u_inv A ) + USE SIGNAL ;
    - q_1_n ( u_inv Y ) ( u_xor A ) + USE SIGNAL ;
    - out_1 ( u_xor Y ) ( PIN out_1 ) + USE SIGNAL ;
END NETS
END DESIGN
