# ============================================================================
# bank_write_enable_low.sed
# Self-test mutant, low register file never written
# ============================================================================
# Applied to rtl/pbs_reorder_bank.sv

/u_ram_lo (/,/);/s/\.wen_in    (we),/.wen_in    (1'b0),/
