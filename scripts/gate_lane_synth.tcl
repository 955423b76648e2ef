# Generic gate netlist of mrc for the update lane comparison
yosys -import

# Kit cells that the RTL instantiates stay cells
read_liberty -lib $::env(KIT_LIB)/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib
read_liberty -lib $::env(KIT_LIB)/asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz

# The SRAM models are simulated as they stand, so synthesis keeps them as boxes
read_slang -D SYNTHESIS --top mrc \
  --blackboxed-module fakeregfile_128x64 --blackboxed-module fakeram7_128x64 \
  {*}$::env(SOURCES)

synth -flatten -top mrc
opt_clean -purge
tee -q -o $::env(STAT) stat

# Gates as instances of the Yosys cell library, which Icarus builds about ten times
# faster than the same gates written as expressions
write_verilog -noattr -noexpr $::env(NETLIST)
