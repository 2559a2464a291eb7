# synthesis by gatesyn, place and route by laypnr
THREADS := 8
GATESYN := gatesyn
LAYPNR := laypnr

SYNTH_RUN = THREADS=$(THREADS) $(GATESYN) tools/synth.tcl
PNR_RUN = $(LAYPNR) -exit
PATHS_RUN = $(LAYPNR) -exit tools/paths.tcl

# laypnr's tree builder spends skew on timing unless bounded; sign-off holds port registers
# within 30 ps of the mean arrival
export CTS_ARGS := -max_skew 30

# a new release of either tool redoes every stage
TOOL_VERSIONS := $(shell $(GATESYN) --version 2>&1 | head -1) $(shell $(LAYPNR) -version 2>&1 | head -1)
