# Synthesis hook after reading the RTL (SYNTH_CANONICALIZE_TCL)
#
# Sign-off compares the final netlist with the RTL register by register, and pairs registers by name.
# Yosys's memory passes pair the words of an inferred array and trim its bits (the error bank's
# entry_inc of 10 words of 19 bits came out as 5 words of 38), and move registers into ROMs, so those
# arrays become flops here, under the RTL's word and bit names, before any of those passes runs.

# Inferred arrays as flops
memory_collect
memory_map

# Synchronisers
# Each crossing keeps its own synchroniser flops. Merged copies left the RTL's registers unpaired.
setattr -set keep 1 {lmon_sync$*/t:$*dff*} {lmon_reset_delay$*/t:$*dff*}
