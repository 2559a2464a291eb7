# equivalence by eqcheck, simulations by poppy
VERIFY ?= build/verify
VERIFY_THREADS := 4
NETLIST ?= $(RESULTS)/catalpa.v
CELL_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
MACRO_MODELS := $(sort $(wildcard sim/macros/*.v))

.PHONY: equiv xcheck scanshift

# equivalence
EQUIV := $(VERIFY)/equiv
EQUIV_BUDGET := 600

$(EQUIV)/in/stages.v: $(STAMPS)/synth tools/synth_stages.tcl
	@rm -rf $(EQUIV)/in/stages
	@mkdir -p $(EQUIV)/in
	@echo "equiv: synthesis with stages"
	@THREADS=$(VERIFY_THREADS) $(GATESYN) tools/synth_stages.tcl $@ $(EQUIV)/reports $(SDC) $(RTL) $(EQUIV)/in/stages \
	  > $(EQUIV)/stages.log 2>&1 || { tail -20 $(EQUIV)/stages.log; rm -f $@; exit 1; }

equiv: $(EQUIV)/in/stages.v $(NETLIST)
	@THREADS=$(VERIFY_THREADS) EQUIV_BUDGET=$(EQUIV_BUDGET) FLOW_HOME=$(FLOW_HOME) tools/equiv.sh $(NETLIST) $(EQUIV) $(RTL)

# simulation models
# the kit models only its RVT cells, so the LVT and SLVT ones are renamed copies made here
MODELS := $(VERIFY)/models
KIT_MODELS := $(sort $(wildcard $(CELL_MODELS)/asap7sc7p5t_*_RVT_*.v)) $(CELL_MODELS)/empty.v

$(MODELS)/stamp: $(KIT_MODELS)
	@mkdir -p $(MODELS)
	@for file in $(KIT_MODELS); do \
	  for vt in L SL; do \
	    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $$file > $(MODELS)/$${vt}VT_$$(basename $$file); \
	  done; \
	done
	@touch $@

CELL_LIBRARY = $(addprefix -v ,$(KIT_MODELS) $(sort $(wildcard $(MODELS)/*.v)))
POPPY_SIM = timeout 600 poppy sim --threads $(VERIFY_THREADS) --build-threads $(VERIFY_THREADS) -nospecify --seed 1

# four-state check from an unknown start, on the RTL and on NETLIST
XCHECK := $(VERIFY)/xcheck
XCHECK_RTL ?= $(RTL)

define xcheck_run
	@echo "xcheck: $(1)"
	@$(POPPY_SIM) --top xcheck_tb tests/xcheck/xcheck_tb.sv $(2) $(MACRO_MODELS) $(CELL_LIBRARY) > $(XCHECK)/$(1).log 2>&1; \
	  status=$$?; grep -h 'XCHECK' $(XCHECK)/$(1).log; \
	  if [ $$status -ne 0 ] || ! grep -q '^XCHECK PASS' $(XCHECK)/$(1).log; then \
	    echo "FAIL xcheck $(1): exit $$status, log $(XCHECK)/$(1).log"; echo $(1) >> $(XCHECK)/failed; fi
endef

xcheck: $(MODELS)/stamp $(NETLIST)
	@mkdir -p $(XCHECK)
	@rm -f $(XCHECK)/failed
	$(call xcheck_run,rtl,$(XCHECK_RTL))
	$(call xcheck_run,netlist,$(NETLIST))
	@if [ -f $(XCHECK)/failed ]; then exit 1; fi

# scan shift through every chain of the stitched layout
SCANSHIFT := $(VERIFY)/scanshift
SCAN_NETLIST ?= $(LAYOUT_NETLIST)
SCAN_CHAINS ?= $(RESULTS)/scan_chains.tsv

scanshift: $(MODELS)/stamp $(SCAN_NETLIST)
	@test -f $(SCAN_CHAINS) || { echo "FAIL scanshift: no chain description $(SCAN_CHAINS)"; exit 1; }
	@grep -q '^ *SDFH' $(SCAN_NETLIST) || { echo "FAIL scanshift: $(SCAN_NETLIST) holds no scan flop, so no chain can be shifted"; exit 1; }
	@mkdir -p $(SCANSHIFT)
	@awk -F'\t' '$$3 ~ /^scan_out\[/ {printf "@%x %08x\n", $$1, $$2 * 2 + $$5}' $(SCAN_CHAINS) > $(SCANSHIFT)/chains.hex
	@flops=$$(grep -c '^ *SDFH' $(SCAN_NETLIST)); \
	  stitched=$$(awk -F'\t' '$$3 ~ /^scan_out\[/ {sum += $$2} END {print sum + 0}' $(SCAN_CHAINS)); \
	  if [ "$$flops" -ne "$$stitched" ]; then \
	    echo "FAIL scanshift: $(SCAN_NETLIST) holds $$flops scan flops, the chains $$stitched"; exit 1; fi
	@echo "scanshift: $(SCAN_NETLIST) with the chains of $(SCAN_CHAINS)"
	@$(POPPY_SIM) --top scanshift_tb tests/scanshift/scanshift_tb.sv $(SCAN_NETLIST) $(MACRO_MODELS) $(CELL_LIBRARY) \
	  +chains=$(SCANSHIFT)/chains.hex > $(SCANSHIFT)/sim.log 2>&1; \
	  status=$$?; grep -h 'SCANSHIFT' $(SCANSHIFT)/sim.log; \
	  if [ $$status -ne 0 ] || ! grep -q '^SCANSHIFT PASS' $(SCANSHIFT)/sim.log; then \
	    echo "FAIL scanshift: exit $$status, log $(SCANSHIFT)/sim.log"; exit 1; fi

