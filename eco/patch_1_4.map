# ============================================================================
# patch_1_4.map   release 1.4 patch ports on walker registers
# ============================================================================

# Each step's patch reads walk_q bits 47 to 62 of the step before from QN and
# the data of its own, and drives the data pins of its bits 47 to 60 and 62.
# Stop bit 1 (walk_q[61]) keeps its start net.

# Step 2
input  walk_1_n[47:62]      pin    u_walker.g_step\[1\].walk_q\[{i}\]$_DFF_P_/QN
input  data_2[47:62]        pin    u_walker.g_step\[2\].walk_q\[{i}\]$_DFF_P_/D
output data_low_2[47:60]    loads  u_walker.g_step\[2\].walk_q\[{i}\]$_DFF_P_/D
output stop_high_2          loads  u_walker.g_step\[2\].walk_q\[62\]$_DFF_P_/D

# Step 3
input  walk_2_n[47:62]      pin    u_walker.g_step\[2\].walk_q\[{i}\]$_DFF_P_/QN
input  data_3[47:62]        pin    u_walker.g_step\[3\].walk_q\[{i}\]$_DFF_P_/D
output data_low_3[47:60]    loads  u_walker.g_step\[3\].walk_q\[{i}\]$_DFF_P_/D
output stop_high_3          loads  u_walker.g_step\[3\].walk_q\[62\]$_DFF_P_/D

# Step 4
input  walk_3_n[47:62]      pin    u_walker.g_step\[3\].walk_q\[{i}\]$_DFF_P_/QN
input  data_4[47:62]        pin    u_walker.g_step\[4\].walk_q\[{i}\]$_DFF_P_/D
output data_low_4[47:60]    loads  u_walker.g_step\[4\].walk_q\[{i}\]$_DFF_P_/D
output stop_high_4          loads  u_walker.g_step\[4\].walk_q\[62\]$_DFF_P_/D

# Step 5
input  walk_4_n[47:62]      pin    u_walker.g_step\[4\].walk_q\[{i}\]$_DFF_P_/QN
input  data_5[47:62]        pin    u_walker.g_step\[5\].walk_q\[{i}\]$_DFF_P_/D
output data_low_5[47:60]    loads  u_walker.g_step\[5\].walk_q\[{i}\]$_DFF_P_/D
output stop_high_5          loads  u_walker.g_step\[5\].walk_q\[62\]$_DFF_P_/D

# Step 6
input  walk_5_n[47:62]      pin    u_walker.g_step\[5\].walk_q\[{i}\]$_DFF_P_/QN
input  data_6[47:62]        pin    u_walker.g_step\[6\].walk_q\[{i}\]$_DFF_P_/D
output data_low_6[47:60]    loads  u_walker.g_step\[6\].walk_q\[{i}\]$_DFF_P_/D
output stop_high_6          loads  u_walker.g_step\[6\].walk_q\[62\]$_DFF_P_/D

# Step 7
input  walk_6_n[47:62]      pin    u_walker.g_step\[6\].walk_q\[{i}\]$_DFF_P_/QN
input  data_7[47:62]        pin    u_walker.g_step\[7\].walk_q\[{i}\]$_DFF_P_/D
output data_low_7[47:60]    loads  u_walker.g_step\[7\].walk_q\[{i}\]$_DFF_P_/D
output stop_high_7          loads  u_walker.g_step\[7\].walk_q\[62\]$_DFF_P_/D

# Step 8
input  walk_7_n[47:62]      pin    u_walker.g_step\[7\].walk_q\[{i}\]$_DFF_P_/QN
input  data_8[47:62]        pin    u_walker.g_step\[8\].walk_q\[{i}\]$_DFF_P_/D
output data_low_8[47:60]    loads  u_walker.g_step\[8\].walk_q\[{i}\]$_DFF_P_/D
output stop_high_8          loads  u_walker.g_step\[8\].walk_q\[62\]$_DFF_P_/D
