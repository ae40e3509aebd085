# ==============================================================================
# renamed_register.tcl
# Configuration-valid register under another name
# ==============================================================================

[$block findInst {u_cfg.config_valid$_SDFFE_PP0P_}] rename {u_cfg.config_valid_q$_SDFFE_PP0P_}
