# Slice with the first two stages of chain 0 swapped

# Follow buffers, which hold repair puts ahead of a scan input
proc scan_si_load {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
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
  error "no scan input on net [$net getName]"
}

# Find scan_in -> A -> B -> C
set block [ord::get_db_block]
set in_net [[$block findBTerm {scan_in[0]}] getNet]
set first [scan_si_load $in_net]
set first_net [[[$first getInst] findITerm QN] getNet]
set second [scan_si_load $first_net]
set second_net [[[$second getInst] findITerm QN] getNet]
set third [scan_si_load $second_net]

# Rewire to scan_in -> B -> A -> C
$first connect $second_net
$second connect $in_net
$third connect $first_net
puts "case: chain 0 now starts [[$second getInst] getName], then [[$first getInst] getName]"
