set group [lindex [spare_groups] 0]
odb::dbInst_destroy [spare $group nand2_1]
puts "fault: removed spare_${group}_nand2_1"
