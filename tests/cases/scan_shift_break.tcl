# Slice with one link of chain 2 open

# Follow buffers, which hold repair puts ahead of a scan input
proc scan_si_load {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      return $iterm
    }
  }
  foreach iterm [$net getITerms] {
    set master [[[$iterm getInst] getMaster] getName]
    if {[[$iterm getMTerm] getIoType] eq "INPUT" && [regexp {^(BUF|HB)} $master]} {
      set output [[$iterm getInst] findITerm Y]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        return [scan_si_load [$output getNet]]
      }
    }
  }
  return ""
}

# Follow chain 2 for 100 stages and leave the next scan input open
set block [ord::get_db_block]
set net [[$block findBTerm {scan_in[2]}] getNet]
for {set stage 0} {$stage <= 100} {incr stage} {
  set load [scan_si_load $net]
  if {$load eq ""} {
    error "chain 2 ends at stage $stage"
  }
  set net [[[$load getInst] findITerm QN] getNet]
}
$load disconnect
puts "case: scan input of [[$load getInst] getName], stage 101 of chain 2, left open"
