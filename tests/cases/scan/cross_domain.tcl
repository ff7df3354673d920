read_db $::env(PMX_DB)
set block [ord::get_db_block]

proc first_flop {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      return [$iterm getInst]
    }
  }
  error "$port drives no scan flop"
}

proc scan_load {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      return $iterm
    }
  }
  error "[$net getName] drives no SI pin"
}

# the first flops of chain 0 (clk) and chain 7 (clk_cfg) trade places
set core [first_flop "scan_in\[0\]"]
set config [first_flop "scan_in\[7\]"]
set core_next [scan_load [[$core findITerm QN] getNet]]
set config_next [scan_load [[$config findITerm QN] getNet]]

foreach {iterm net} [list \
    [$core findITerm SI] [[$block findBTerm "scan_in\[7\]"] getNet] \
    [$config findITerm SI] [[$block findBTerm "scan_in\[0\]"] getNet] \
    $core_next [[$config findITerm QN] getNet] \
    $config_next [[$core findITerm QN] getNet]] {
  $iterm disconnect
  $iterm connect $net
}
write_db $::env(PMX_BAD_DB)
