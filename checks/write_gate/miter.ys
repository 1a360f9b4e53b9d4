read_verilog -formal src/start_state.v
read_slang --top frt_write_gate_miter src/macro.sv src/icg_cell.sv src/frt_clock_gate.sv src/frt_sram_ungated.sv src/frt_sram_gated.sv src/miter.sv
prep -top frt_write_gate_miter
flatten
memory_map
opt

# every clock edge and latch as logic on one global step
# Without -nopeepopt the pass rewrites the clock gate's latch and AND as a
# flop. The latch is kept, as the kit's cell has it.
clk2fflogic -nopeepopt
formalff -clk2ff -ff2anyinit
setundef -undriven -anyseq
opt -fast
dffunmap
simplemap
aigmap
opt_clean
stat
write_aiger -zinit -map miter.map miter.aig
