# Logical netlist of a database, one line a port or pin, for eco/rectify.py
read_db $::env(ECO_DATABASE)
set block [ord::get_db_block]
set file [open $::env(ECO_NETLIST) w]

foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$net getSigType] in {POWER GROUND}} continue
  set direction [expr {[$bterm getIoType] eq "INPUT" ? "input" : "output"}]
  puts $file "port\t[$bterm getName]\t$direction\t[$net getName]"
}

# Physical cells stay out, as in the netlist that final views write
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller] || [$master getType] in {CORE_WELLTAP ENDCAP CORE_SPACER}} continue
  puts $file "cell\t[$inst getName]\t[$master getName]"
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    puts $file "pin\t[$inst getName]\t[$master getName]\t[[$iterm getMTerm] getName]\t[$net getName]"
  }
}
close $file
