source $::env(VARS_TCL)
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) { read_lef $lef }
read_def $::env(HANDOFF_DEF)
write_db $::env(HANDOFF_DB)
