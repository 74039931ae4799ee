# ==================================================================
# bypass_fix.tcl
# Spare mapping of the cache bypass fix
# ==================================================================

# Spares that the fix wires in. The spare check of the fixed database
# reads this list.
set spare_used {
    spare_x06y02_dff_0
    spare_x06y02_nand2_0
    spare_x06y02_oai21_0
    spare_x06y02_nor2_0
    spare_x06y02_nand2_1
    spare_x06y02_nor3_0
    spare_x06y02_inv_0
    spare_x06y02_nor2_1
    spare_x07y03_nand2_0
    spare_x07y03_inv_0
}

# Wires of M2 to M5 may change
set fix_layers M2-M5

# ------------------------------------------------------------------
# Connections: instance, pin and the net that it moves to
# ------------------------------------------------------------------

# Nets with M6 wires in release 2.0 (command_data[1] and the buffered
# reset term) are not touched, since the router takes up a changed net
# whole. The register loads the answer word's next bit instead, which
# equals command data bit 1 under the CONTROL write select, and the
# inverted reset term.
set fix_connections {
    {spare_x06y02_dff_0   CLK clknet_leaf_11_clock_trunk_tap_4_0_net}
    {spare_x06y02_dff_0   SE  net9108}
    {spare_x06y02_dff_0   SI  _08672_}
    {spare_x06y02_dff_0   D   bypass_next}
    {spare_x06y02_dff_0   QN  bypass_q_n}
    {u_lookup.cache_valid[832]$_SDFFE_PP0P_ SI bypass_q_n}

    {spare_x06y02_nand2_0 A   _25601_}
    {spare_x06y02_nand2_0 B   bypass_q_n}
    {spare_x06y02_nand2_0 Y   bypass_keep}
    {spare_x06y02_oai21_0 A1  _25601_}
    {spare_x06y02_oai21_0 A2  _18750_}
    {spare_x06y02_oai21_0 B   bypass_keep}
    {spare_x06y02_oai21_0 Y   bypass_next_n}
    {spare_x06y02_nor2_0  A   bypass_next_n}
    {spare_x06y02_nor2_0  B   net6788}
    {spare_x06y02_nor2_0  Y   bypass_next}

    {spare_x06y02_nand2_1 A   _00137_}
    {spare_x06y02_nand2_1 B   _00133_}
    {spare_x06y02_nand2_1 Y   control_address_n}
    {spare_x06y02_nor3_0  A   _08160_}
    {spare_x06y02_nor3_0  B   bypass_q_n}
    {spare_x06y02_nor3_0  C   control_address_n}
    {spare_x06y02_nor3_0  Y   bypass_read}
    {spare_x06y02_inv_0   A   _18749_}
    {spare_x06y02_inv_0   Y   answer_bit1_hold_n}
    {spare_x06y02_nor2_1  A   answer_bit1_hold_n}
    {spare_x06y02_nor2_1  B   bypass_read}
    {spare_x06y02_nor2_1  Y   answer_bit1_hold}
    {_36815_              B   answer_bit1_hold}

    {spare_x07y03_nand2_0 A   net6658}
    {spare_x07y03_nand2_0 B   bypass_q_n}
    {spare_x07y03_nand2_0 Y   fill_store_n}
    {spare_x07y03_inv_0   A   fill_store_n}
    {spare_x07y03_inv_0   Y   fill_store}
    {_43955_              B   fill_store_n}
    {_44073_              B   fill_store_n}
    {_44167_              A   fill_store}
    {_44644_              B   fill_store}
    {_43970_              B   fill_store}
    {rebuffer765          A   fill_store}
}
