read_db $::env(PMX_DB)
set block [ord::get_db_block]

# stage 1 of the configuration reset synchronizer moves ahead of stage 0
set first [$block findInst {u_rst_cfg_sync.stage\[0\]\[0\]$_DFF_P_}]
set second [$block findInst {u_rst_cfg_sync.stage\[0\]\[1\]$_DFF_P_}]
set before [[$first findITerm SI] getNet]
set between [[$first findITerm QN] getNet]
set after [[$second findITerm QN] getNet]
set next ""
foreach iterm [$after getITerms] {
  if {[[$iterm getMTerm] getName] eq "SI"} {
    set next $iterm
  }
}

[$first findITerm SI] disconnect
[$second findITerm SI] disconnect
[$second findITerm SI] connect $before
[$first findITerm SI] connect $after
if {$next ne ""} {
  $next disconnect
  $next connect $between
} else {
  set port [lindex [$after getBTerms] 0]
  $port disconnect
  $port connect $between
}
write_db $::env(PMX_BAD_DB)
