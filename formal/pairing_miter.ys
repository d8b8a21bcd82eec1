# Pairing path proof

# Read the original engine and writer beside the mutated engine
read_slang pairing_miter.sv original/rtl/tdc_pair_engine.sv original/rtl/tdc_hit_writer.sv mutant/tdc_pair_engine_mutant.sv --top tdc_pairing_miter
hierarchy -top tdc_pairing_miter

# Drop the engine's own assertions, which are not part of the claim
chformal -remove a:src=*tdc_pair_engine*

# Model the design
prep -top tdc_pairing_miter
flatten
async2sync
memory_map
opt -fast
setundef -anyseq
opt_clean
stat

# Prove every assertion by induction from the zero state, which is the reset state of both modules
sat -tempinduct -prove-asserts -set-assumes -set-init-zero -maxsteps 8 -dump_vcd trace.vcd
