set group [lindex [spare_groups] 0]
set iterm [[spare $group aoi22] findITerm B2]
set net [[$::block findBTerm rst_n] getNet]
$iterm disconnect
$iterm connect $net
puts "fault: spare_${group}_aoi22/B2 moved to net [$net getName]"
