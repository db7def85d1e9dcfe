# New registers of ECO 1, each placed beside a register of the base
new u_registers.stall_count[*] u_registers.miss_b_count[*]
new u_registers.stall_full u_registers.miss_b_full
new u_registers.u_stall_gate.u_cell u_registers.u_miss_b_gate.u_cell
new u_event_queue.stall u_event_queue.evt_tvalid

# Registers whose next state changes: the register read data in the ring
# bridge's response word (EVENT_STALLS at 0x04, STATUS bit 8)
changed u_ring_bridge.response_data[63:32]
