[tasks]
prove
cover

[options]
prove: mode prove
prove: depth @DEPTH@
cover: mode cover
cover: depth 30
multiclock on

[engines]
smtbmc yices

[script]
read_slang --top xpe_flush xpe_pkg.sv xpe_clock_gate.sv ICGx1_ASAP7_75t_R.v xpe_flush.sv xpe_flush_restart_check.sv
prep -top xpe_flush

[files]
@ROOT@/rtl/xpe_pkg.sv
@ROOT@/rtl/xpe_clock_gate.sv
@ROOT@/tb/models/ICGx1_ASAP7_75t_R.v
@ROOT@/tb/formal/xpe_flush_restart_check.sv
xpe_flush.sv @UNIT@
