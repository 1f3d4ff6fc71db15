`verilator_config
lint_off -rule WIDTHTRUNC -file "*/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
