# 90 MHZ GRADE CHECKS
GRADE90_VERIFY_DIR = $(GRADE90_DIR)/verify

.PHONY: grade90-ready-compare grade90-ready-broken grade90-equivalence

# AHB SLAVE COMPARISON
# Release 1.1's AHB slave and the grade's run in lockstep in one testbench.
# The grade's module is compiled under another name from a copy, and so are
# three broken copies that the comparison must reject: one without the reset
# term of ready_next, one whose hreadyout register resets to 0 and one
# without the gate that raises hreadyout as hresetn falls.
READY_DIR = $(GRADE90_VERIFY_DIR)/ready_compare
READY_SEEDS = 1 2 3 4 5
READY_CYCLES = 200000
READY_FILES = rtl/tpu_sync2.sv rtl/tpu_reset_sync.sv rtl/tpu_ahb_slave.sv tests/grade90/tb_ready_compare.sv \
  $(CELL_MODELS)

$(READY_DIR)/grade.sv: grade90/rtl/tpu_ahb_slave.sv
	mkdir -p $(@D)
	sed 's/^module tpu_ahb_slave /module tpu_ahb_slave_grade90 /' $< > $@
	grep -q '^module tpu_ahb_slave_grade90 ' $@

$(READY_DIR)/no_reset_term.sv: $(READY_DIR)/grade.sv
	sed 's/assign ready_next = rst_n ? \(.*\) : !held_valid_next;/assign ready_next = \1;/' $< > $@.new
	! cmp -s $< $@.new
	mv $@.new $@

# The register is written either as an always_ff block or as the library's
# set flop, which the broken copy turns into the reset flop.
$(READY_DIR)/reset_low.sv: $(READY_DIR)/grade.sv
	sed "s/ready_q <= 1'b1;/ready_q <= 1'b0;/" $< > $@.new
	! cmp -s $< $@.new
	mv $@.new $@

$(READY_DIR)/no_reset_gate.sv: $(READY_DIR)/grade.sv
	sed 's/assign hreadyout = ready_q | !hresetn_raw;/assign hreadyout = ready_q;/' $< > $@.new
	! cmp -s $< $@.new
	mv $@.new $@

$(READY_DIR)/%.f: $(READY_DIR)/%.sv $(READY_FILES)
	printf '%s\n' $(READY_FILES) $< > $@

grade90-ready-compare: $(READY_DIR)/grade.f
	@failed=0; for seed in $(READY_SEEDS); do \
	  log=$(READY_DIR)/grade_seed$$seed.log; \
	  $(call RTL_SIM,$<,tb,$$seed) +seed=$$seed +cycles=$(READY_CYCLES) > $$log 2>&1; status=$$?; \
	  grep '^ready compare' $$log; \
	  if [ $$status -eq 0 ] && grep -q '^PASS ready compare' $$log; then echo "PASS seed $$seed"; \
	  else echo "FAIL seed $$seed, see $$log"; grep -A24 -m1 '^MISMATCH' $$log; failed=$$((failed + 1)); fi; \
	done; \
	echo "$$(( $(words $(READY_SEEDS)) - failed )) passed, $$failed failed"; test $$failed -eq 0

# Each broken copy must end in the kind of mismatch that its change makes,
# not in a build error.
define ready_broken_run
	$(call RTL_SIM,$(READY_DIR)/$(1).f,tb,1) +seed=1 +cycles=$(READY_CYCLES) > $(READY_DIR)/$(1).log 2>&1; \
	  if [ $$? -ne 0 ] && grep -q '^MISMATCH $(2)' $(READY_DIR)/$(1).log; then \
	    echo "PASS $(1) rejected: $$(grep -m1 '^MISMATCH $(2)' $(READY_DIR)/$(1).log)"; \
	  else echo "FAIL $(1) not rejected as expected, see $(READY_DIR)/$(1).log"; exit 1; fi
endef

grade90-ready-broken: $(READY_DIR)/no_reset_term.f $(READY_DIR)/reset_low.f $(READY_DIR)/no_reset_gate.f
	@$(call ready_broken_run,no_reset_term,before the edge)
	@$(call ready_broken_run,reset_low,before the edge)
	@$(call ready_broken_run,no_reset_gate,hreadyout in the time step of the hresetn fall)

# EQUIVALENCE
# The grade's synthesized netlist against its RTL, or the netlist that
# EQ_NETLIST names on the command line, such as the layout's. The synthesized
# netlist is taken as it stands and never rebuilt here.
GRADE90_EQ_NETLIST = $(if $(filter command line,$(origin EQ_NETLIST)),$(EQ_NETLIST),$(GRADE90_SYNTH))
GRADE90_EQ_STAMP = $(GRADE90_VERIFY_DIR)/equivalence_sources.sha

$(GRADE90_EQ_STAMP): $(GRADE90_DESIGN) $(GRADE90_RTL_FILES) FORCE
	$(stamp)

grade90-equivalence: $(GRADE90_EQ_STAMP) $(if $(filter command line,$(origin EQ_NETLIST)),$(EQ_NETLIST))
	test -s $(GRADE90_EQ_NETLIST)
	$(MAKE) --no-print-directory -o $(GRADE90_EQ_NETLIST) equivalence \
	  EQ_DIR=$(realpath build)/$(patsubst build/%,%,$(GRADE90_VERIFY_DIR))/equivalence \
	  EQ_NETLIST=$(GRADE90_EQ_NETLIST) EQ_STAGES=$(GRADE90_DIR)/synth/stages \
	  EQ_SOURCES_STAMP=$(GRADE90_EQ_STAMP) RTL_FILES="$(GRADE90_RTL_FILES)" THREADS=$(GRADE90_THREADS)
