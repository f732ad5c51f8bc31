`verilator_config
lint_off -file "*/asap7sc7p5t_SEQ_RVT_TT_220101.v"
