read_db $::env(EXPORT_DB)
write_def $::env(EXPORT_TO).def
write_verilog -remove_cells {TAPCELL_ASAP7_75t_R TAPCELL_ASAP7_75t_L TAPCELL_ASAP7_75t_SL} $::env(EXPORT_TO).v
