# After the clock tree: SRAM clocks, then setup and hold repair

attach_sram_clocks clk
split_far_sinks 30
repair_after_tree $::env(CNM_SDC_FILE)
