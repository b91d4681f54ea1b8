# ============================================================================
# bank_read_ahead.sed
# Self-test edit, bank read one slot past the read pointer
# ============================================================================
# Applied to rtl/pbs_group.sv

s/^  assign bank_read_addr = 7'({fetch_lane, fetch_read_ptr});$/  assign bank_read_addr = 7'({fetch_lane, fetch_read_ptr + 1'b1});/
