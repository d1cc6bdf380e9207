read_db $::env(VDS_MUTATE_IN)
set block [ord::get_db_block]

switch $::env(VDS_MUTATION) {
  macro_rotated {
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] eq "fakeram_256x128" && [$inst getOrient] eq "MY"} {
        $inst setPlacementStatus PLACED
        $inst setOrient R0
        break
      }
    }
  }
  pin_moved {
    set bterm [$block findBTerm pt_valid]
    set bpin [lindex [$bterm getBPins] 0]
    set box [lindex [$bpin getBoxes] 0]
    set layer [$box getTechLayer]
    set height [$box getDY]
    set x [$box xMin]
    set width [$box getDX]
    odb::dbBPin_destroy $bpin
    set bpin [odb::dbBPin_create $bterm]
    set top [[$block getDieArea] yMax]
    odb::dbBox_create $bpin $layer $x [expr {$top - $height}] [expr {$x + $width}] $top
    $bpin setPlacementStatus PLACED
  }
  chain_broken {
    foreach inst [$block getInsts] {
      if {[string match SDFH* [[$inst getMaster] getName]]} {
        [$inst findITerm SI] disconnect
        break
      }
    }
  }
  outline_square {
    set die [$block getDieArea]
    set square [odb::Rect]
    $square init [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMin] + [$die dx]}]
    $block setDieArea $square
  }
  leaf_abutting {
    # the westernmost leaf bank raised against its node bank, as the
    # floorplan once had it
    set node NULL
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] eq "fakeram_256x128"
          && ($node eq "NULL" || [[$inst getBBox] xMin] < [[$node getBBox] xMin])} {
        set node $inst
      }
    }
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] eq "fakeram_256x64" && [[$inst getBBox] xMin] == [[$node getBBox] xMin]} {
        lassign [$inst getLocation] x y
        $inst setPlacementStatus PLACED
        $inst setLocation $x [expr {$y + [[$node getBBox] yMin] - [[$inst getBBox] yMax]}]
      }
    }
  }
  keepout_removed {
    foreach blockage [$block getBlockages] { odb::dbBlockage_destroy $blockage }
  }
}
write_db $::env(VDS_MUTATE_OUT)
