# every result in runs/ from committed files, outside ci
.PHONY: ooc-all results results-packages
OOC_UNITS := chan_buffer:67 chan_demap:67 core_regs:67 jc_engine:67 port_oh:67 lane_rx:267 lane_tx:133

ooc-all:
	@status=0; \
	for unit in $(OOC_UNITS); do \
	  $(MAKE) --no-print-directory ooc OOC_TOP=$${unit%%:*} OOC_FREQ=$${unit##*:} || status=1; \
	done; \
	$(MAKE) --no-print-directory ooc OOC_TOP=port_rx OOC_CLOCKS="line_clk=267 core_clk=67" || status=1; \
	$(MAKE) --no-print-directory ooc OOC_TOP=port_tx OOC_CLOCKS="core_clk=67 tx_clk=133" || status=1; \
	for unit in sdram-ooc trace-ooc mgmt-ooc; do \
	  $(MAKE) --no-print-directory $$unit || status=1; \
	done; \
	exit $$status

# The seeds run in a make of their own beside the other runs. Inside one
# parallel make the recursive runs take every job slot, and the seeds, the
# longest run, waited for them. Synthesis comes first, so that the two makes
# never build it at once. The bitstream and the region count read the routed
# design of the committed seed, so they come last. The other runs take a lower
# CPU priority, because a seed run has a wall-clock limit and the simulations
# have none: under a load of 14 to 34 on 15 cores a seed's router batches had
# slowed threefold.
.PHONY: results-runs
results-runs: ci plants-all model-longrun model tb-full tb-raw-full sdram-full trace-full drawn-all ooc-all

# Debian packages of the runs that CI does not install: rumur, perl and bc
# for the Murphi models. A release run on a new machine stopped at
# 'missing tool: rumur' before this step.
RESULTS_PACKAGES := make g++ python3 python3-docutils git rumur perl bc

results: results-packages synth
	@mkdir -p $(BUILD)
	@$(MAKE) --no-print-directory -j1 pnr-seeds > $(BUILD)/pnr-seeds.log 2>&1 & seeds=$$!; \
	nice -n 10 $(MAKE) --no-print-directory -k results-runs; runs=$$?; \
	wait $$seeds; seeds_status=$$?; cat $(BUILD)/pnr-seeds.log; \
	echo "results: seeds exit $$seeds_status, other runs exit $$runs"; \
	[ $$seeds_status -eq 0 ] && $(MAKE) --no-print-directory bitstream regions && [ $$runs -eq 0 ]

results-packages:
	scripts/install_packages.sh $(RESULTS_PACKAGES)
