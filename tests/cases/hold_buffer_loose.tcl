# ============================================================================
# hold_buffer_loose.tcl   hold buffer whose output drives nothing
# ============================================================================

# Applied to the layout database before the count. One more hold buffer is
# hung on the scan enable net with a new net of its own that reaches no pin,
# as a repair that lost its load would leave it. The count must refuse it.

set block [ord::get_db_block]
set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set input [[$block findBTerm scan_en] getNet]
if {$input eq "NULL"} { error "scan_en has no net" }

set buffer [odb::dbInst_create $block $master hold_loose_case]
set output [odb::dbNet_create $block hold_loose_case_net]
[$buffer findITerm A] connect $input
[$buffer findITerm Y] connect $output
puts "[$buffer getName] hangs on [$input getName] and drives nothing"
