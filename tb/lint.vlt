`verilator_config
lint_off -file "*/kit_seq_models.v"
