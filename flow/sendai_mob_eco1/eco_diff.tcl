yosys -import

# LIBRARIES
# Logic cells are read with their functions. Flops, clock gates and the bank
# stay black boxes, so that their pins become the points of comparison.
foreach lib $::env(ECO_LOGIC_LIBS) {
  read_liberty -ignore_miss_func $lib
}
foreach lib $::env(ECO_BOX_LIBS) {
  read_liberty -lib $lib
}

# NETLISTS
read_verilog $::env(ECO_OLD_NETLIST)
yosys rename sendai_mob released
read_verilog $::env(ECO_NEW_NETLIST)
yosys rename sendai_mob patched
yosys select released
write_json -selected $::env(ECO_DIFF_DIR)/released.json
yosys select patched
write_json -selected $::env(ECO_DIFF_DIR)/patched.json
yosys select -clear
flatten released patched

# COMPARISON POINTS
# Every black-box pin becomes a port named instance.pin. Only ports keep their
# names, so equiv_make pairs them alone.
expose -evert -sep . released/c:* patched/c:*
yosys rename -hide released/w:* released/x:* %d
yosys rename -hide patched/w:* patched/x:* %d
tee -q -o $::env(ECO_DIFF_DIR)/ports_released.txt select -list released/x:*
tee -q -o $::env(ECO_DIFF_DIR)/ports_patched.txt select -list patched/x:*

# Pins of one netlist only, those of new flops, stay unpaired: the port goes,
# so a cone that reads such a pin cannot be proved and counts as changed.
proc read_ports {file module} {
  set channel [open $file]
  set ports {}
  foreach line [split [read $channel] "\n"] {
    if {[string match "$module/*" $line]} {
      lappend ports [string range $line [string length "$module/"] end]
    }
  }
  close $channel
  return $ports
}
set released [lsort [read_ports $::env(ECO_DIFF_DIR)/ports_released.txt released]]
set patched [lsort [read_ports $::env(ECO_DIFF_DIR)/ports_patched.txt patched]]
foreach {module own other} [list released $released $patched patched $patched $released] {
  foreach port $own {
    if {[lsearch -exact -sorted $other $port] < 0} {
      yosys delete -port "$module/w:[string map {\\ \\\\ [ \\[ ] \\] * \\*} $port]"
    }
  }
}

equiv_make released patched equiv
hierarchy -top equiv
equiv_simple -seq 0
tee -o $::env(ECO_DIFF_DIR)/equiv_status.txt equiv_status
