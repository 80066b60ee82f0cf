read_db $::env(EM_DATABASE)

set block [ord::get_db_block]
set scale [expr {double([$block getDefUnits])}]
set out [open $::env(EM_SHAPES) w]
puts $out "# supply shapes of $::env(EM_DATABASE), written by flow/em_shapes.tcl"

proc microns {args} {
  global scale
  set values {}
  foreach value $args { lappend values [format %.4f [expr {$value / $scale}]] }
  return [join $values " "]
}

foreach name $::env(EM_NETS) {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    puts "em shapes: FAIL no net $name in $::env(EM_DATABASE)"
    exit 1
  }

  # special wires and their vias
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      set kind [$sbox getWireShapeType]
      if {![$sbox isVia]} {
        puts $out "wire $name [[$sbox getTechLayer] getName] [microns [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]] $kind"
        continue
      }
      set via [$sbox getBlockVia]
      if {$via eq "NULL"} { set via [$sbox getTechVia] }
      lassign [$sbox getViaXY] x y
      set cuts 0
      set metals ""
      foreach box [$via getBoxes] {
        set layer [$box getTechLayer]
        set rect [microns [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
        if {[$layer getType] eq "CUT"} {
          incr cuts
          set cut_layer [$layer getName]
          if {![info exists cut_box]} { set cut_box [lrange $rect 0 1] }
          set cut_end [lrange $rect 2 3]
        } else {
          append metals " [$layer getName] $rect"
        }
      }
      puts $out "via $name $cut_layer $cuts [microns $x $y] $cut_box $cut_end[string trimright $metals] $kind"
      unset cut_box
    }
  }

  # pin shapes of macros, pads and cells
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set owner "[$inst getName]/[[$iterm getMTerm] getName]:[[$inst getMaster] getName]"
    if {[[$inst getMaster] isCore]} { set owner cell }
    foreach shape [$iterm getGeometries] {
      lassign $shape layer rect
      if {[$layer getType] ne "ROUTING"} { continue }
      puts $out "pin $name [$layer getName] [microns [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]] $owner"
    }
  }
}

close $out
puts "em shapes: wrote $::env(EM_SHAPES)"
