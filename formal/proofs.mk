# Equivalence of surviving mutants to the design, outside CI
FORMAL_DIR := build/formal

.PHONY: proofs

# Copies without the RTL's own assertions, which are not inductive on their own, and mutated copies, each one
# change to the RTL's text
$(FORMAL_DIR)/tlp_framer.sv: rtl/tlp_framer.sv
	mkdir -p $(FORMAL_DIR)
	sed -e '/^ *assert property/,/;$$/d' $< > $@
	test $$(diff $< $@ | grep -c '^<') -eq 4

$(FORMAL_DIR)/tlp_framer_first_present.sv: rtl/tlp_framer.sv
	mkdir -p $(FORMAL_DIR)
	sed -e 's/^module tlp_framer (/module tlp_framer_mutant (/' -e '/^ *assert property/,/;$$/d' \
	  -e "s/(class_valid \&\& class_first_present)/(class_valid \&\& 1'b1)/" \
	  -e "s/class_valid \&\& class_first_present \&\& beat1_keep/class_valid \&\& 1'b1 \&\& beat1_keep/" \
	  -e "s/if (class_first_present \&\& first_end == END_NONE)/if (1'b1 \&\& first_end == END_NONE)/" $< > $@
	test $$(diff $< $@ | grep -c '^>') -eq 4

$(FORMAL_DIR)/tlp_framer_first_present_low.sv: rtl/tlp_framer.sv
	mkdir -p $(FORMAL_DIR)
	sed -e 's/^module tlp_framer (/module tlp_framer_mutant (/' -e '/^ *assert property/,/;$$/d' \
	  -e "s/(class_valid \&\& class_first_present)/(class_valid \&\& 1'b0)/" $< > $@
	test $$(diff $< $@ | grep -c '^>') -eq 2

# The tracker's own assertions also use SVA that the formal front end cannot read
$(FORMAL_DIR)/read_tracker.sv: rtl/read_tracker.sv
	mkdir -p $(FORMAL_DIR)
	sed -e '/^ *assert property/d' $< > $@
	test $$(diff $< $@ | grep -c '^<') -eq 3

$(FORMAL_DIR)/read_tracker_entry_ready.sv: rtl/read_tracker.sv
	mkdir -p $(FORMAL_DIR)
	sed -e 's/^module read_tracker #(/module read_tracker_mutant #(/' -e '/^ *assert property/d' \
	  -e "0,/entry_ready\[i\] <= 1'b0;/s//entry_ready[i] <= (load[i] || grant[i]) ? 1'b0 : entry_valid[i];/" $< > $@
	test $$(diff $< $@ | grep -c '^>') -eq 2

$(FORMAL_DIR)/read_tracker_unsupported_length.sv: rtl/read_tracker.sv
	mkdir -p $(FORMAL_DIR)
	sed -e 's/^module read_tracker #(/module read_tracker_mutant #(/' -e '/^ *assert property/d' \
	  -e "s/entry_length\[i\] <= 9'd0;/entry_length[i] <= split_length[i];/" $< > $@
	test $$(diff $< $@ | grep -c '^>') -eq 2

# Each proof must pass, and the framer's miter must fail on a mutant that changes its outputs
proofs: $(addprefix $(FORMAL_DIR)/,tlp_framer.sv tlp_framer_first_present.sv tlp_framer_first_present_low.sv read_tracker.sv \
	  read_tracker_entry_ready.sv read_tracker_unsupported_length.sv)
	cd formal && sby -f -d ../$(FORMAL_DIR)/framer_first_present framer.sby first_present
	cd formal && sby -f -d ../$(FORMAL_DIR)/framer_first_present_low framer.sby first_present_low
	cd formal && sby -f -d ../$(FORMAL_DIR)/tracker_entry_ready tracker.sby entry_ready
	cd formal && sby -f -d ../$(FORMAL_DIR)/tracker_unsupported_length tracker.sby unsupported_length
