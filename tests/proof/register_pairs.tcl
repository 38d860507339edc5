# The formal flow's Verilog reader takes no hierarchical references, so the wrapper declares a probe
# for every register of both copies, gated_NAME and reference_NAME with the hierarchy's dots as
# underscores, and this script drives each probe from its register after flattening. A register of
# either copy without a partner or a probe stops the proof. The arguments name registers that only
# the gated copy has.
set extra $argv

proc registers {copy} {
  set wires [yosys tee -q -s result.string select -list {t:$dff} {t:$adff} %u {%x:+[Q]} "w:$copy.*" %i]
  set names {}
  foreach wire $wires {
    regexp "^\[^/\]+/$copy\\.(.+)\$" $wire match name
    lappend names $name
  }
  return [lsort $names]
}

# only flops, the gate latches and the wrapper's own step register
yosys select -assert-none {t:$*ff*} {t:$*latch*} %u {t:$dff} {t:$adff} %u {t:$dlatch} %u {t:$ff} %u %d
yosys select -assert-none {t:$dlatch} {%x:+[Q]} {w:*.enable_latched} %d {w:*} %i

set gated [registers u_gated]
set reference [registers u_reference]

foreach name $gated {
  if {[lsearch -exact $reference $name] < 0 && [lsearch -exact $extra $name] < 0} {
    error "register $name of the gated copy is not in the reference"
  }
}

foreach name $reference {
  if {[lsearch -exact $gated $name] < 0} {
    error "register $name of the reference is not in the gated copy"
  }
  set probe [string map {. _} $name]
  yosys select -assert-count 1 w:gated_$probe
  yosys select -assert-count 1 w:reference_$probe
  yosys connect -nounset -set gated_$probe u_gated.$name
  yosys connect -nounset -set reference_$probe u_reference.$name
}

yosys log "register pairs: [llength $reference]"
