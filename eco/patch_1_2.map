# ============================================================================
# patch_1_2.map   patch ports on release 1.1 nets
# ============================================================================

# Inputs take the net on a start pin, or the output of a new register.
# Outputs drive a new register's data pin, the listed start pins, or a port.
# {i} is the bit of the port, and {i+N} adds N to it. The rules stage's
# reason bits 0 and 1 are taken ahead of their hold buffers.

# Rules stage
input  frag_n                      pin       u_walker.g_step\[8\].walk_q\[46\]$_DFF_P_/QN
input  frag_offset_n[0:12]         pin       u_walker.g_step\[8\].walk_q\[{i+33}\]$_DFF_P_/QN
input  more_n                      pin       u_walker.g_step\[8\].walk_q\[32\]$_DFF_P_/QN
input  length_n[0:15]              pin       u_walker.g_step\[8\].length_q\[{i}\]$_DFF_P_/QN
input  walk_reason[0]              pin       hold11773/A
input  walk_reason[1]              pin       hold11791/A
input  walk_reason[2]              pin       u_rules.reason\[2\]$_DFF_P_/D
input  walk_verdict_low            pin       u_rules.verdict\[0\]$_DFF_P_/D
input  lookup_valid_next           pin       u_rules.lookup_valid$_SDFF_PP0_/D
output reason_low_next             loads     u_rules.reason\[0\]$_DFF_P_/D
output reason_top_next             register  u_rules.reason\[3\]$_DFF_P_
output verdict_low_next            loads     u_rules.verdict\[0\]$_DFF_P_/D
output mark_bad_next               loads     u_rules.lookup_mark_bad$_SDFF_PP0_/D

# Descriptor wait stages
input  reason_top_n                register  u_rules.reason\[3\]$_DFF_P_
input  wait_top_n[1:4]             register  u_desc.g_wait\[{i}\].entry_q\[348\]$_DFF_P_
output wait_top_next[1:4]          register  u_desc.g_wait\[{i}\].entry_q\[348\]$_DFF_P_

# Result merge
input  result_bad                  pin       rebuffer5697/Y
input  result_conflict             pin       _048337_/Y
input  result_clear_n              pin       rebuffer3976/Y
input  event_descriptor            pin       rebuffer2556/Y
input  last_valid_n                pin       u_desc.g_wait\[4\].valid_q$_SDFF_PP0_/QN
input  mbist_mode                  pin       rebuffer5966/Y
input  last_reason_n[0:2]          pin       u_desc.g_wait\[4\].entry_q\[{i+8}\]$_DFF_P_/QN
input  descriptor_top_n            register  u_desc.descriptor_q\[351\]$_DFF_P_
output result_bad_masked           loads     _048819_/C _061472_/A3 _061473_/A2
output result_clear_masked_n       loads     _061470_/B _061471_/B
output descriptor_top_next         register  u_desc.descriptor_q\[351\]$_DFF_P_
output desc_data_top               port      desc_data[293]

# Drop counters 1 to 7
output drop_event                  loads     _048341_/A _048466_/A _048820_/C _049020_/C
output drop_event_n                loads     _048576_/D _048707_/A

# Counters 12 and 13
input  reset                       pin       rebuffer6096/Y
input  access_valid_n              pin       u_apb.access_valid$_SDFF_PP0_/QN
input  access_write_n              pin       u_apb.access_write$_DFFE_PP_/QN
input  access_addr_n[0:11]         pin       u_apb.access_addr\[{i}\]$_DFFE_PP_/QN
input  oversize_count_n[0:31]      register  u_regs.counter\[{i+384}\]$_SDFF_PP0_
input  unaligned_count_n[0:31]     register  u_regs.counter\[{i+416}\]$_SDFF_PP0_
output oversize_count_next[0:31]   register  u_regs.counter\[{i+384}\]$_SDFF_PP0_
output unaligned_count_next[0:31]  register  u_regs.counter\[{i+416}\]$_SDFF_PP0_

# Read data and error
input  read_data_next[0:31]        pin       u_regs.access_rdata\[{i}\]$_SDFF_PP0_/D
input  read_error_next             pin       u_regs.access_error$_SDFF_PP0_/D
output read_data_patched[0:31]     loads     u_regs.access_rdata\[{i}\]$_SDFF_PP0_/D
output read_error_patched          loads     u_regs.access_error$_SDFF_PP0_/D
