[tasks]
entry_ready
unsupported_length

[options]
mode prove
depth 1

[engines]
smtbmc z3

[script]
entry_ready: read_slang read_tracker.sv read_tracker_entry_ready.sv tracker_miter.sv --top tracker_miter
unsupported_length: read_slang read_tracker.sv read_tracker_unsupported_length.sv tracker_miter.sv --top tracker_miter
prep -top tracker_miter
memory_map
flatten
zinit -all

[files]
../build/formal/read_tracker.sv
tracker_miter.sv
entry_ready: ../build/formal/read_tracker_entry_ready.sv
unsupported_length: ../build/formal/read_tracker_unsupported_length.sv
