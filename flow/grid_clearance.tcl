proc rectangles_touch {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  return [expr {$bx1 <= $ax2 && $ax1 <= $bx2 && $by1 <= $ay2 && $ay1 <= $by2}]
}

# An added shape is {layer net x1 y1 x2 y2 home kind} in database units, where
# home is the strap that a widening covers or the crossing that a via must lie
# in. Shapes of the same net that touch the home or the shape are part of it.
proc clearance_faults {added shapes clearance units} {
  set faults {}
  foreach shape $added {
    lassign $shape layer owner ax1 ay1 ax2 ay2 home kind
    set rect [list $ax1 $ay1 $ax2 $ay2]
    lassign $home hx1 hy1 hx2 hy2
    if {$kind eq "via" && ($ax1 < $hx1 || $ay1 < $hy1 || $ax2 > $hx2 || $ay2 > $hy2)} {
      lappend faults [format "%s via of %s at (%.2f %.2f) leaves its crossing" $layer $owner \
        [expr {double($ax1) / $units}] [expr {double($ay1) / $units}]]
    }
    foreach other $shapes {
      lassign $other other_layer other_owner bx1 by1 bx2 by2
      if {$other_layer ne $layer} {
        continue
      }
      set other_rect [list $bx1 $by1 $bx2 $by2]
      if {$other_owner eq $owner && ($kind eq "via" || [rectangles_touch $other_rect $home] || [rectangles_touch $other_rect $rect])} {
        continue
      }
      set gap [expr {hypot(max($bx1 - $ax2, $ax1 - $bx2, 0), max($by1 - $ay2, $ay1 - $by2, 0))}]
      if {[rectangles_touch $other_rect $rect] || $gap < $clearance} {
        lappend faults [format "%s shape of %s at (%.2f %.2f) (%.2f %.2f) lies %.2f um from a shape of %s" \
          $layer $owner [expr {double($ax1) / $units}] [expr {double($ay1) / $units}] \
          [expr {double($ax2) / $units}] [expr {double($ay2) / $units}] [expr {$gap / $units}] \
          [expr {$other_owner eq "" ? "an obstruction" : $other_owner}]]
      }
    }
  }
  return $faults
}
