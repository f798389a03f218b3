[options]
mode prove
depth 8
timeout 1200

[engines]
smtbmc yices

[script]
read_slang --top equiv_miter acq_sync_r22.sv acq_sine_table_r22.sv acq_ring_smp_r22.sv acq_tracker_r22.sv acq_sync.sv acq_sine_table.sv acq_ring_smp.sv acq_tracker.sv equiv_miter.sv
prep -top equiv_miter
memory_map -rom-only
techmap -map sync_reset.v
select -assert-none t:$adff t:$adffe t:$aldff t:$aldffe t:$dffsr t:$dffsre t:$dlatch
opt_clean

[files]
tests/equiv/reference/acq_sync_r22.sv
tests/equiv/reference/acq_sine_table_r22.sv
tests/equiv/reference/acq_ring_smp_r22.sv
tests/equiv/reference/acq_tracker_r22.sv
rtl/acq_sync.sv
rtl/acq_sine_table.sv
acq_ring_smp.sv ${EQUIV_RING_SMP}
acq_tracker.sv ${EQUIV_TRACKER}
tests/equiv/equiv_miter.sv
tests/equiv/sync_reset.v
