# ============================================================================
# config_ctrl_read.sed
# CTRL.LOAD read at bit 0 of every register but CTRL
# ============================================================================
# Applied to rtl/pbs_config.sv. CTRL reads 0 in a load window. The other
# registers that set bit 0 set it after this line, so only CTRL changes.

s/^    if (is_ctrl)$/    if (!(is_ctrl))/
