# -----------------------------------------------------------------------------
# handshake.sby
# Proof and covers of the handshake pair
# -----------------------------------------------------------------------------

[tasks]
snapshot_taken prove
safety prove
status_taken prove
status_flows prove
cover
exchange prove
apb_seen prove
agent_seen prove
snapshot_sent prove
trace

[options]
prove: mode prove
cover: mode cover
cover: depth 90
trace: mode bmc
trace: depth 200
multiclock on

[engines]
prove: abc --keep-going pdr
cover: smtbmc yices
trace: smtbmc yices

[script]
read_slang --ignore-assertions dpoa_sync.sv dpoa_registers_exchange.sv dpoa_registers_agent.sv dpoa_registers_channel.sv handshake_pair.sv --top handshake_pair
cover: read_slang handshake_check.sv --top handshake_check -G STEADY_CLOCKS=1
~cover: read_slang handshake_check.sv --top handshake_check
hierarchy -top handshake_check
proc
formalff -clk2ff handshake_check
setundef -anyseq w:*resolve_late* %ci1:+$buf[Y] w:*resolve_late* %d
select -set bounded handshake_check/c:*_in_time handshake_check/c:status_flows handshake_check/c:*_reset_seen
safety: chformal -assert -remove @bounded
status_taken: chformal -assert -remove handshake_check/c:* handshake_check/c:status_taken_in_time %d
status_flows: chformal -assert -remove handshake_check/c:* handshake_check/c:status_flows %d
snapshot_taken: chformal -assert -remove handshake_check/c:* handshake_check/c:snapshot_taken_in_time %d
snapshot_sent: chformal -assert -remove handshake_check/c:* handshake_check/c:snapshot_sent_in_time %d
exchange: chformal -assert -remove handshake_check/c:* handshake_check/c:exchange_in_time %d
agent_seen: chformal -assert -remove handshake_check/c:* handshake_check/c:agent_reset_seen %d
apb_seen: chformal -assert -remove handshake_check/c:* handshake_check/c:apb_reset_seen %d
trace: chformal -assert -remove handshake_check/c:* handshake_check/c:PROPERTY %d

[files]
dpoa_sync.sv
handshake_pair.sv
handshake_check.sv
../../rtl/dpoa_registers_exchange.sv
../../rtl/dpoa_registers_agent.sv
../../rtl/dpoa_registers_channel.sv
