# Ports of pscch_eco2_deadline_missed and what they join in release 1.4's layout
# PORT                   register INSTANCE PIN | spare_flop ROLE PIN | d_net INSTANCE PIN | target INSTANCE PIN | spare_target ROLE PIN
reset_qn                 register u_core_reset_sync.second_stage$_DFF_PN1_ QN
state_qn[0]              register u_sequencer.state[0]$_SDFF_PP0_ QN
state_qn[1]              register u_sequencer.state[1]$_SDFF_PP0_ QN
state_qn[2]              register u_sequencer.state[2]$_SDFF_PP0_ QN
deadline_qn[0]           register u_sequencer.deadline_cycles[0]$_SDFFE_PP0P_ QN
deadline_qn[1]           register u_sequencer.deadline_cycles[1]$_SDFFE_PP0P_ QN
deadline_qn[2]           register u_sequencer.deadline_cycles[2]$_SDFFE_PP0P_ QN
deadline_qn[3]           register u_sequencer.deadline_cycles[3]$_SDFFE_PP0P_ QN
deadline_qn[4]           register u_sequencer.deadline_cycles[4]$_SDFFE_PP0P_ QN
deadline_qn[5]           register u_sequencer.deadline_cycles[5]$_SDFFE_PP0P_ QN
deadline_qn[6]           register u_sequencer.deadline_cycles[6]$_SDFFE_PP0P_ QN
deadline_qn[7]           register u_sequencer.deadline_cycles[7]$_SDFFE_PP0P_ QN
deadline_qn[8]           register u_sequencer.deadline_cycles[8]$_SDFFE_PP0P_ QN
deadline_qn[9]           register u_sequencer.deadline_cycles[9]$_SDFFE_PP0P_ QN
deadline_qn[10]          register u_sequencer.deadline_cycles[10]$_SDFFE_PP0P_ QN
deadline_qn[11]          register u_sequencer.deadline_cycles[11]$_SDFFE_PP0P_ QN
deadline_qn[12]          register u_sequencer.deadline_cycles[12]$_SDFFE_PP0P_ QN
deadline_qn[13]          register u_sequencer.deadline_cycles[13]$_SDFFE_PP0P_ QN
deadline_qn[14]          register u_sequencer.deadline_cycles[14]$_SDFFE_PP0P_ QN
deadline_qn[15]          register u_sequencer.deadline_cycles[15]$_SDFFE_PP0P_ QN
deadline_qn[16]          register u_sequencer.deadline_cycles[16]$_SDFFE_PP0P_ QN
deadline_qn[17]          register u_sequencer.deadline_cycles[17]$_SDFFE_PP0P_ QN
deadline_qn[18]          register u_sequencer.deadline_cycles[18]$_SDFFE_PP0P_ QN
deadline_qn[19]          register u_sequencer.deadline_cycles[19]$_SDFFE_PP0P_ QN
request_qn               register u_cfg_cdc.u_request_sync.second_stage$_SDFF_PP0_ QN
request_previous_qn      register u_cfg_cdc.request_core_previous$_SDFF_PP0_ QN
write_qn                 register u_cfg_cdc.reg_write$_SDFF_PP0_ QN
word_addr_qn[0]          register u_cfg_cdc.reg_word_addr[0]$_SDFF_PP0_ QN
word_addr_qn[1]          register u_cfg_cdc.reg_word_addr[1]$_SDFF_PP0_ QN
word_addr_qn[2]          register u_cfg_cdc.reg_word_addr[2]$_SDFF_PP0_ QN
word_addr_qn[3]          register u_cfg_cdc.reg_word_addr[3]$_SDFF_PP0_ QN
word_addr_qn[4]          register u_cfg_cdc.reg_word_addr[4]$_SDFF_PP0_ QN
word_addr_qn[5]          register u_cfg_cdc.reg_word_addr[5]$_SDFF_PP0_ QN
word_addr_qn[6]          register u_cfg_cdc.reg_word_addr[6]$_SDFF_PP0_ QN
word_addr_qn[7]          register u_cfg_cdc.reg_word_addr[7]$_SDFF_PP0_ QN
word_addr_qn[8]          register u_cfg_cdc.reg_word_addr[8]$_SDFF_PP0_ QN
word_addr_qn[9]          register u_cfg_cdc.reg_word_addr[9]$_SDFF_PP0_ QN
word_addr_qn[10]         register u_cfg_cdc.reg_word_addr[10]$_SDFF_PP0_ QN
word_addr_qn[11]         register u_cfg_cdc.reg_word_addr[11]$_SDFF_PP0_ QN
word_addr_qn[12]         register u_cfg_cdc.reg_word_addr[12]$_SDFF_PP0_ QN
word_addr_qn[13]         register u_cfg_cdc.reg_word_addr[13]$_SDFF_PP0_ QN
wdata_10_qn              register u_cfg_cdc.reg_wdata[10]$_SDFF_PP0_ QN
drain_previous_qn        spare_flop drain_previous QN
deadline_missed_qn       spare_flop deadline_missed QN
rdata_10_next_1p4        d_net u_regs.reg_rdata[10]$_SDFFE_PP0P_ D
drain_previous_next      spare_target drain_previous D
deadline_missed_next     spare_target deadline_missed D
rdata_10_next            target u_regs.reg_rdata[10]$_SDFFE_PP0P_ D
