[tasks]
prove
cover
wrong

[options]
prove: mode prove
prove: depth 12
cover: mode cover
cover: depth 40
wrong: mode bmc
wrong: depth 30
timeout 1800

[engines]
prove: smtbmc z3
cover: smtbmc yices
wrong: smtbmc yices

[script]
wrong: read_slang -D WRONG_PROPERTY --top im2c_control im2c_control.sv control_capture_start_check.sv
~wrong: read_slang --top im2c_control im2c_control.sv control_capture_start_check.sv
# Only the checker observes the unit, so every output is dropped with the logic behind it.
prep -top im2c_control
delete -output w:*
opt_clean -purge

[files]
$FORMAL_RTL/im2c_control.sv
$FORMAL_TESTS/control_capture_start_check.sv
