read_db $::env(PMX_DB)
set block [ord::get_db_block]

proc scan_load {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      return $iterm
    }
  }
  return ""
}

# the single-stage synchronizer u_rst_stage3 moves to the end of its own chain
set flop [$block findInst {u_rst_stage3.stage\[0\]$_DFF_P_}]
set before [[$flop findITerm SI] getNet]
set output [[$flop findITerm QN] getNet]
set next [scan_load $output]
if {$next eq ""} {
  puts "u_rst_stage3 already ends its chain"
  exit 1
}
$next disconnect
$next connect $before

set last [$next getInst]
while {[set load [scan_load [[$last findITerm QN] getNet]]] ne ""} {
  set last [$load getInst]
}
set port [lindex [[[$last findITerm QN] getNet] getBTerms] 0]
$port disconnect
$port connect $output
[$flop findITerm SI] disconnect
[$flop findITerm SI] connect [[$last findITerm QN] getNet]
write_db $::env(PMX_BAD_DB)
