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

# Each proof must pass, and each miter must fail on a change that reaches the outputs. The entry_b_sop mutant is
# proved in two parts, the framer alone and then the decoder with the write queue under the framer's relation.
proofs: $(addprefix $(FORMAL_DIR)/,tlp_framer.sv tlp_framer_first_present.sv tlp_framer_first_present_low.sv read_tracker.sv \
	  read_tracker_entry_ready.sv read_tracker_unsupported_length.sv tlp_framer_b_sop.sv write_queue.sv)
	cd formal && sby -f -d ../$(FORMAL_DIR)/framer_first_present framer.sby first_present
	cd formal && sby -f -d ../$(FORMAL_DIR)/framer_first_present_low framer.sby first_present_low
	cd formal && sby -f -d ../$(FORMAL_DIR)/tracker_entry_ready tracker.sby entry_ready
	cd formal && sby -f -d ../$(FORMAL_DIR)/tracker_unsupported_length tracker.sby unsupported_length
	cd formal && sby -f -d ../$(FORMAL_DIR)/framer_b_sop framer.sby b_sop
	cd formal && sby -f -d ../$(FORMAL_DIR)/framer_b_sop_first_present_low framer.sby b_sop_first_present_low
	cd formal && sby -f -d ../$(FORMAL_DIR)/decoder_b_sop decoder.sby b_sop
	cd formal && sby -f -d ../$(FORMAL_DIR)/decoder_b_sop_loose decoder.sby b_sop_loose

# Framer with the decoder and the write queue, for mutants that change the framer's own outputs. The write
# queue copy loads its lines on the clock with the gate's enable, because the kit's gate cell has no model here.
$(FORMAL_DIR)/write_queue.sv: rtl/write_queue.sv
	mkdir -p $(FORMAL_DIR)
	sed -e '/^ *clock_gate u_gate (/,/^ *);/d' -e '/^ *logic line_clock;/d' \
	  -e 's/always_ff @(posedge line_clock) begin/always_ff @(posedge clk) if (write_line \&\& tail_slot == s \&\& line_index == i) begin/' $< > $@
	test $$(diff $< $@ | grep -c '^<') -eq 8

$(FORMAL_DIR)/tlp_framer_b_sop.sv: rtl/tlp_framer.sv
	mkdir -p $(FORMAL_DIR)
	sed -e 's/^module tlp_framer (/module tlp_framer_mutant (/' -e '/^ *assert property/,/;$$/d' \
	  -e "s/entry_b_sop = push_b_second || !(delivered || accept_a);/entry_b_sop = push_b_second || !(1'b1 || accept_a);/" $< > $@
	test $$(diff $< $@ | grep -c '^>') -eq 2

$(FORMAL_DIR)/tlp_framer_slot_last.sv: rtl/tlp_framer.sv
	mkdir -p $(FORMAL_DIR)
	sed -e 's/^module tlp_framer (/module tlp_framer_mutant (/' -e '/^ *assert property/,/;$$/d' \
	  -e "s/slot_last\[j\] = (parse_own\[j\] \&\& parse_index\[j\] == first_expected - 11'd1) ||/slot_last[j] = (j != 1 \&\& parse_own[j] \&\& parse_index[j] == first_expected - 11'd1) ||/" $< > $@
	test $$(diff $< $@ | grep -c '^>') -eq 2

# The combined miter must fail on a mutant that changes the framer's outputs
.PHONY: front-checks
front-checks: $(addprefix $(FORMAL_DIR)/,tlp_framer.sv tlp_framer_first_present_low.sv write_queue.sv tlp_framer_b_sop.sv \
	  tlp_framer_slot_last.sv)
	cd formal && sby -f -d ../$(FORMAL_DIR)/front_first_present_low front.sby first_present_low
