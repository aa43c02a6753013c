[tasks]
first_present
first_present_low
b_sop
b_sop_yices
b_sop_scorr
b_sop_first_present_low

[options]
first_present: mode prove
first_present: depth 2
first_present_low: mode bmc
first_present_low: depth 12
first_present_low: expect fail
b_sop: mode prove
b_sop: depth 2
b_sop: timeout 1200
b_sop_yices: mode prove
b_sop_yices: depth 2
b_sop_scorr: mode prove
b_sop_first_present_low: mode bmc
b_sop_first_present_low: depth 12
b_sop_first_present_low: expect fail

[engines]
first_present: smtbmc z3
first_present_low: abc bmc3
b_sop: smtbmc z3
b_sop_yices: smtbmc yices
b_sop_scorr: abc scorr; pdr
b_sop_first_present_low: abc bmc3

[script]
first_present: read_slang tlp_framer.sv tlp_framer_dllp.sv tlp_framer_first_present.sv framer_miter.sv --top framer_miter
first_present_low: read_slang tlp_framer.sv tlp_framer_dllp.sv tlp_framer_first_present_low.sv framer_miter.sv --top framer_miter
b_sop: read_slang -D B_SOP_RELATION tlp_framer.sv tlp_framer_dllp.sv tlp_framer_b_sop.sv framer_miter.sv --top framer_miter
b_sop_yices: read_slang -D B_SOP_RELATION tlp_framer.sv tlp_framer_dllp.sv tlp_framer_b_sop.sv framer_miter.sv --top framer_miter
b_sop_scorr: read_slang -D B_SOP_RELATION tlp_framer.sv tlp_framer_dllp.sv tlp_framer_b_sop.sv framer_miter.sv --top framer_miter
b_sop_first_present_low: read_slang -D B_SOP_RELATION tlp_framer.sv tlp_framer_dllp.sv tlp_framer_first_present_low.sv framer_miter.sv --top framer_miter
prep -top framer_miter
memory_map
flatten
zinit -all

[files]
../build/formal/tlp_framer.sv
../rtl/tlp_framer_dllp.sv
framer_miter.sv
first_present: ../build/formal/tlp_framer_first_present.sv
first_present_low: ../build/formal/tlp_framer_first_present_low.sv
b_sop: ../build/formal/tlp_framer_b_sop.sv
b_sop_yices: ../build/formal/tlp_framer_b_sop.sv
b_sop_scorr: ../build/formal/tlp_framer_b_sop.sv
b_sop_first_present_low: ../build/formal/tlp_framer_first_present_low.sv
