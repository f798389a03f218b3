# ACQ_STATUS[4], lock lost, on spare group spare_00, the group nearest u_ring/u_smp.
# Derivation: eco/lock_lost/README.rst. Pins and nets are the base's (release 1.2).

# SIGNALS OF THE BASE
# Each spare input adds a load to a net of the base, and sign-off holds every net to a
# fanout of 8: the reset comes from a reset buffer with room, and wdata[4], a register
# output with 8 loads, is taken inverted from its inverter.
net locked         u_ring/u_smp/_1211_/C         # locked, the tracker's lock flag
net status_n       u_ring/u_smp/_1196_/Y         # addr != ACQ_STATUS
net write_access   u_ring/u_smp/_0789_/Y         # write & access; ACQ_STATUS is never denied
net wdata4_n       u_ring/u_smp/_0995_/Y         # ~wdata[4]
net read_b1        u_ring/u_smp/_1182_/B1        # access and no other source of read bit 4
clock smp_leaf     u_ring/u_smp/rdata[4]$_DFFE_PN0P_/CLK
net smp_reset      u_ring/u_smp/rdata[14]$_DFFE_PN0P_/RESET_B

# LOCKED_DELAY
connect spare_00_ff0/D        locked
connect spare_00_ff0/CLK      smp_leaf
connect spare_00_ff0/RESET_B  smp_reset
connect spare_00_ff0/Q        locked_delay

# FALL: locked_delay & ~locked, the multiplexer's A1 left on the tie
connect spare_00_mux/S        locked
connect spare_00_mux/A0       locked_delay
connect spare_00_mux/X        fall

# CLEARING WRITE, ACTIVE LOW: ~(ACQ_STATUS & wdata[4] & write_access)
connect spare_00_nor0/A       status_n
connect spare_00_nor0/B       wdata4_n
connect spare_00_nor0/Y       status_write4
connect spare_00_nand0/A      status_write4
connect spare_00_nand0/B      write_access
connect spare_00_nand0/Y      clear_n

# LOCK_LOST: fall | (lock_lost & clear_n)
connect spare_00_ao/A1        lock_lost
connect spare_00_ao/A2        clear_n
connect spare_00_ao/B1        fall
connect spare_00_ao/X         lock_lost_next
connect spare_00_ff1/D        lock_lost_next
connect spare_00_ff1/CLK      smp_leaf
connect spare_00_ff1/RESET_B  smp_reset
connect spare_00_ff1/Q        lock_lost

# READ BIT 4: rdata[4] takes lock_lost when ACQ_STATUS is read
connect spare_00_inv1/A       lock_lost
connect spare_00_inv1/Y       lock_lost_n
connect spare_00_nor1/A       status_n
connect spare_00_nor1/B       lock_lost_n
connect spare_00_nor1/Y       status_read
connect spare_00_nand1/A      status_read
connect spare_00_nand1/B      status_read
connect spare_00_nand1/Y      status_read_n
connect spare_00_oa/A1        read_b1
connect spare_00_oa/A2        read_b1
connect spare_00_oa/B1        status_read_n
connect spare_00_oa/Y         read_b1_n
connect spare_00_inv0/A       read_b1_n
connect spare_00_inv0/Y       read_b1_new
move u_ring/u_smp/_1182_/B1   read_b1_new
