[tasks]
prove
cover
wrong

[options]
prove: mode prove
prove: aigsmt z3
cover: mode cover
cover: depth 60
wrong: mode bmc
wrong: depth 30
timeout 1800

[engines]
prove: abc pdr
cover: smtbmc yices
wrong: smtbmc yices

[script]
wrong: read_slang -D WRONG_PROPERTY --top im2c_adapt_formal im2c_adapt_multiplier.sv im2c_adapt_column.sv im2c_adapt_reciprocal.sv im2c_adapt_rls.sv im2c_adapt.sv adapt_back_new_check.sv
~wrong: read_slang --top im2c_adapt_formal im2c_adapt_multiplier.sv im2c_adapt_column.sv im2c_adapt_reciprocal.sv im2c_adapt_rls.sv im2c_adapt.sv adapt_back_new_check.sv
# The RLS claim and the engine's idle flag become free inputs. Their values depend on the RLS
# data through its overflow checks, and a free value covers every cycle the engine can produce.
cutpoint w:u_adapt.rls_claim w:u_adapt.rls_idle_next
prep -top im2c_adapt_formal
opt_clean -purge

[files]
$FORMAL_RTL/im2c_adapt_multiplier.sv
$FORMAL_RTL/im2c_adapt_column.sv
$FORMAL_RTL/im2c_adapt_reciprocal.sv
$FORMAL_RTL/im2c_adapt_rls.sv
$FORMAL_RTL/im2c_adapt.sv
$FORMAL_TESTS/adapt_back_new_check.sv
