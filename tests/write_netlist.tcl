# Netlist of a database

foreach name {DB NETLIST} {
  if {![info exists ::env($name)]} {
    puts "FAIL write_netlist: $name is not set"
    exit 1
  }
}
if {![file readable $::env(DB)]} {
  puts "FAIL write_netlist: $::env(DB) is missing"
  exit 1
}
read_db $::env(DB)

# Spoil the design for a test case
if {[info exists ::env(CASE)]} {
  puts "case: $::env(CASE)"
  source $::env(CASE)
}

write_verilog $::env(NETLIST)
puts "write_netlist: $::env(NETLIST) from $::env(DB)"
