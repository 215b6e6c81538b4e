set group [lindex [spare_groups] 0]
[[spare $group flop] findITerm CLK] disconnect
puts "fault: spare_${group}_flop/CLK disconnected"
