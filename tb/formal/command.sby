[tasks]
prove
cover

[options]
prove: mode prove
cover: mode cover
cover: depth 40
multiclock on

[engines]
prove: abc pdr
cover: smtbmc yices

[script]
read_slang --top xpe_csr_command_proof xpe_pkg.sv xpe_csr.sv xpe_csr_command_proof.sv
prep -top xpe_csr_command_proof

[files]
@ROOT@/rtl/xpe_pkg.sv
@ROOT@/tb/formal/xpe_csr_command_proof.sv
xpe_csr.sv @UNIT@
