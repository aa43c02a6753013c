[tasks]
slot_last
slot_last_qualified
first_present_low

[options]
slot_last: mode bmc
slot_last: depth 16
slot_last_qualified: mode bmc
slot_last_qualified: depth 16
first_present_low: mode bmc
first_present_low: depth 12
first_present_low: expect fail

[engines]
slot_last: smtbmc yices
slot_last_qualified: smtbmc yices
first_present_low: abc bmc3

[script]
slot_last: read_slang tlp_framer.sv tlp_framer_dllp.sv tlp_framer_slot_last.sv req_decoder.sv write_queue.sv front_miter.sv --top front_miter
slot_last_qualified: read_slang -D SEQ_QUALIFIED tlp_framer.sv tlp_framer_dllp.sv tlp_framer_slot_last.sv req_decoder.sv write_queue.sv front_miter.sv --top front_miter
first_present_low: read_slang tlp_framer.sv tlp_framer_dllp.sv tlp_framer_first_present_low.sv req_decoder.sv write_queue.sv front_miter.sv --top front_miter
prep -top front_miter
memory_map
flatten
zinit -all
techmap t:$shiftx t:$bmux t:$demux t:$bwmux
opt_clean
setundef -undriven -anyseq
setundef -zero

[files]
../build/formal/tlp_framer.sv
../rtl/tlp_framer_dllp.sv
../rtl/req_decoder.sv
../build/formal/write_queue.sv
front_miter.sv
slot_last: ../build/formal/tlp_framer_slot_last.sv
slot_last_qualified: ../build/formal/tlp_framer_slot_last.sv
first_present_low: ../build/formal/tlp_framer_first_present_low.sv
