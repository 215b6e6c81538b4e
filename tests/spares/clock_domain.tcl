# One apb_clk flop moves to the clock net of a clk flop.
set apb ""
set core ""
foreach group [spare_groups] {
  set port [clock_port $group]
  if {$port eq "apb_clk" && $apb eq ""} {
    set apb $group
  } elseif {$port eq "clk" && $core eq ""} {
    set core $group
  }
}
if {$apb eq "" || $core eq ""} {
  error "no spare flop on apb_clk and on clk"
}
set clock [[spare $apb flop] findITerm CLK]
$clock disconnect
$clock connect [flop_clock_net $core]
puts "fault: spare_${apb}_flop moved to the clock net of spare_${core}_flop"
