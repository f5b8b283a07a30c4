# The registers of the patched RTL that the fix's spare flops implement, by role in eco/eco2/used_spares.txt
drain_previous u_sequencer.drain_previous$_SDFF_PP0_
deadline_missed u_regs.deadline_missed$_SDFFE_PP0P_
