# the 133 MHz grade: clk at 7.5 ns and axi_clk at 15 ns
set flow_sdc constraints/func_133.sdc

# The memory read takes 6.78 ns of the 7.5 ns period at slow, so each
# memory is clocked ahead of its read registers
set memory_clock_tap read_gate
# lead of each memory's clock on the mean of its read registers at slow, and
# the buffer that trims it, with its delay until measured
set memory_clock_lead 0.25
set memory_clock_buffer sg13g2_buf_2
set memory_clock_step 0.12

# In run G3 one Metal3 edge at the north-east corner of the state memory went
# one track over the 10% reserve, with free tracks left; the reserve on
# Metal3 is cut to 5% for the grade
set layer_adjustments {Metal2 0.2 Metal3 0.05 Metal4 0.0 Metal5 0.0}

# Sign-off's extraction does not count the fill, which took 0.083 ns from the
# worst path of run G3 (the gain memory's read data to lane 0), so repair
# keeps that much and more in hand after the clock tree
set setup_repair_options {-setup_margin 0.15}
