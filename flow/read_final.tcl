foreach lef $::env(FINAL_LEFS) { read_lef $lef }
read_def $::env(FINAL_DEF)
source $::env(FINAL_SCRIPT)
