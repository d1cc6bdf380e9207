# Revision patch file, read in a safe interpreter that knows these commands:
#
#   change NAME { ... }            groups the commands in it
#   new_net NET                    a net that the patch creates
#   spare_gate CELL {PIN NET ...}  a free spare of CELL (NAND2x1, or a whole
#                                  master name) with these pins on these nets
#   reconnect INST PIN NET         moves an existing pin to NET
#
# Inputs that a spare_gate leaves out stay on the cluster's tie-low net, so a
# NOR2x1 with only A and Y given is an inverter. A spare flop takes D only,
# and the net named for its output stands for the scan link that QN already
# drives. Names are the database's; a bracket may go with or without its
# backslash.

proc a1_patch_add {entry} {
  if {$::a1_patch_change eq ""} {
    error "[dict get $entry kind] outside a change"
  }
  dict set entry change $::a1_patch_change
  lappend ::a1_patch $entry
}

proc a1_patch_change {name body} {
  if {$::a1_patch_change ne ""} {
    error "change $name inside change $::a1_patch_change"
  }
  if {$name in $::a1_changes} {
    error "change $name is given twice"
  }
  lappend ::a1_changes $name
  set ::a1_patch_change $name
  set failed [catch {$::a1_patch_reader eval $body} message]
  set ::a1_patch_change ""
  if {$failed} {
    error "change $name: $message"
  }
}

proc a1_patch_new_net {net} {
  a1_patch_add [dict create kind new_net net $net]
}

proc a1_patch_spare_gate {cell pins} {
  if {[llength $pins] == 0 || [llength $pins] % 2} {
    error "spare_gate $cell: pins and nets go in pairs"
  }
  a1_patch_add [dict create kind spare_gate cell $cell pins $pins]
}

proc a1_patch_reconnect {inst pin net} {
  a1_patch_add [dict create kind reconnect inst $inst pin $pin net $net]
}

# fills ::a1_patch (entries in file order) and ::a1_changes (names)
proc a1_read_patch {path} {
  set ::a1_patch {}
  set ::a1_changes {}
  set ::a1_patch_change ""
  set ::a1_patch_reader [interp create -safe]
  foreach command {change new_net spare_gate reconnect} {
    $::a1_patch_reader alias $command a1_patch_$command
  }
  set stream [open $path]
  set text [read $stream]
  close $stream
  set failed [catch {$::a1_patch_reader eval $text} message]
  interp delete $::a1_patch_reader
  if {$failed} {
    error "patch $path: $message"
  }
  if {[llength $::a1_changes] == 0} {
    error "patch $path holds no change"
  }
}
