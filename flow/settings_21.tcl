# release 2.1: the 133 MHz grade with clusters of spare cells
source [file join [file dirname [info script]] settings_133.tcl]

# spares
set spare_prefix spare_
# a fix may run this far, Manhattan, from a register to the spare it uses
set spare_reach 200.0
# a quarter of a bank's width, so that clusters line up with the columns
set spare_pitch_x 196.12
set spare_pitch_y 180.0
set spare_cluster_width 44.0
set spare_pin_keepout 20.0
set spare_cells {
    nand2_0 sg13g2_nand2_1
    nand2_1 sg13g2_nand2_1
    nor2_0 sg13g2_nor2_1
    nor2_1 sg13g2_nor2_1
    inv_0 sg13g2_inv_1
    inv_1 sg13g2_inv_1
    a21oi_0 sg13g2_a21oi_1
    a22oi_0 sg13g2_a22oi_1
    o21ai_0 sg13g2_o21ai_1
    mux2_0 sg13g2_mux2_1
    xnor2_0 sg13g2_xnor2_1
    buf_0 sg13g2_buf_2
    buf_1 sg13g2_buf_2
    delay_0 sg13g2_dlygate4sd3_1
    delay_1 sg13g2_dlygate4sd3_1
    tielo sg13g2_tielo
    tiehi sg13g2_tiehi
    gate_clk sg13g2_slgcp_1
    flop_clk sg13g2_sdfrbpq_1
}
# the clusters by the host interface and the registers add these, and the
# check holds the registers of both units to them
set spare_host_cells {
    gate_axi_clk sg13g2_slgcp_1
    flop_axi_clk sg13g2_sdfrbpq_1
}
set spare_host_registers {u_axi.* u_csr.*}
# The registers unit spreads 380 um east of the channel's centre line (run
# K3), and a bank request can follow its bank north past the gain memory
# (run K4)
set spare_host_columns 2
# the spares' own area, apart from the function's 62% of the core
set spare_area_limit 45000.0

# With the spares placed, the Metal3 edge at the north-east corner of the
# state memory that run G3 met went one track over the 5% reserve again,
# with free tracks left (run K1), so the reserve on Metal3 is taken off
set layer_adjustments {Metal2 0.2 Metal3 0.0 Metal4 0.0 Metal5 0.0}
