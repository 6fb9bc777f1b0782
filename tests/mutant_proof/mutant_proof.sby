[tasks]
prove
free

[options]
mode prove
multiclock on
timeout 900

[engines]
abc pdr

[script]
read_slang --top mutant_pair cell_models.sv bit_sync.sv reset_sync.sv clock_gate.sv sram_128x64.sv deskew_buffer.sv deskew_buffer_mutant.sv mutant_pair.sv
prove: read -formal mutant_proof_top.v
free: read -formal -D FREE_CLOCKS mutant_proof_top.v
hierarchy -top mutant_proof_top
proc

# the buffer's crossing checks need the chip's clocks and inputs, so only round_count is compared
delete mutant_pair/t:$check

# one assertion, and the clock relation unless free
select -assert-count 1 t:$check r:FLAVOR=assert %i
prove: select -assert-count 1 t:$check r:FLAVOR=assume %i
free: select -assert-count 0 t:$check r:FLAVOR=assume %i

flatten
prep -top mutant_proof_top
setundef -init -zero

[files]
tests/mutant_proof/cell_models.sv
rtl/bit_sync.sv
rtl/reset_sync.sv
rtl/clock_gate.sv
rtl/sram_128x64.sv
rtl/deskew_buffer.sv
$MUTANT_PROOF_DIR/deskew_buffer_mutant.sv
tests/mutant_proof/mutant_pair.sv
tests/mutant_proof/mutant_proof_top.v
