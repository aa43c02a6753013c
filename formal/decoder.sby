[tasks]
b_sop
b_sop_scorr
b_sop_loose

[options]
b_sop: mode prove
b_sop: depth 2
b_sop: timeout 1800
b_sop_scorr: mode prove
b_sop_loose: mode bmc
b_sop_loose: depth 12
b_sop_loose: expect fail

[engines]
b_sop: smtbmc yices
b_sop_scorr: abc scorr; pdr
b_sop_loose: abc bmc3

[script]
b_sop: read_slang req_decoder.sv write_queue.sv decoder_miter.sv --top decoder_miter
b_sop_scorr: read_slang req_decoder.sv write_queue.sv decoder_miter.sv --top decoder_miter
b_sop_loose: read_slang -D LOOSE_RELATION req_decoder.sv write_queue.sv decoder_miter.sv --top decoder_miter
prep -top decoder_miter
memory_map
flatten
zinit -all
techmap t:$shiftx t:$bmux t:$demux t:$bwmux
opt_clean
setundef -undriven -anyseq
setundef -zero

[files]
../rtl/req_decoder.sv
../build/formal/write_queue.sv
decoder_miter.sv
