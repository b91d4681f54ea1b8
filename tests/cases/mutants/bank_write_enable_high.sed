# ============================================================================
# bank_write_enable_high.sed
# Survivor 10, low bank write enable held at 1
# ============================================================================
# Applied to rtl/pbs_reorder_bank.sv

/u_ram_lo (/,/);/s/\.wen_in    (we),/.wen_in    (1'b1),/
