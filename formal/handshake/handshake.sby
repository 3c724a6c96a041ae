# -----------------------------------------------------------------------------
# handshake.sby
# Proof and covers of the handshake pair
# -----------------------------------------------------------------------------

[tasks]
prove
cover
trace

[options]
prove: mode prove
cover: mode cover
cover: depth 80
trace: mode bmc
trace: depth 200
multiclock on

[engines]
prove: abc --keep-going pdr
cover: smtbmc yices
trace: smtbmc yices

[script]
read_slang --ignore-assertions dpoa_sync.sv dpoa_registers_hold.sv dpoa_registers_agent.sv dpoa_registers_channel.sv handshake_pair.sv --top handshake_pair
read_slang handshake_check.sv --top handshake_check
hierarchy -top handshake_check
proc
formalff -clk2ff handshake_check
setundef -anyseq w:*resolve_late* %ci1:+$buf[Y] w:*resolve_late* %d
trace: chformal -assert -remove handshake_check/c:* handshake_check/c:PROPERTY %d

[files]
dpoa_sync.sv
handshake_pair.sv
handshake_check.sv
../../rtl/dpoa_registers_hold.sv
../../rtl/dpoa_registers_agent.sv
../../rtl/dpoa_registers_channel.sv
