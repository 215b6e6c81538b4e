set group [lindex [spare_groups] 0]
set inst [spare $group nor2_0]
$inst swapMaster [[ord::get_db] findMaster NOR2xp67_ASAP7_75t_L]
puts "fault: spare_${group}_nor2_0 is now [[$inst getMaster] getName]"
