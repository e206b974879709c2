# Registers whose fan-in ECO 1 changes
u_core.u_vt_pointer_gen.slot_fixed_byte[0]
u_core.u_vt_pointer_gen.slot_fixed_byte[1]
u_core.u_vt_pointer_gen.slot_fixed_byte[2]
u_core.u_vt_pointer_gen.slot_fixed_byte[3]
u_core.u_vt_pointer_gen.slot_fixed_byte[4]
u_core.u_vt_pointer_gen.slot_fixed_byte[5]
u_core.u_vt_pointer_gen.slot_fixed_byte[6]
u_core.u_vt_pointer_gen.slot_fixed_byte[7]
