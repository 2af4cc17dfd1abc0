set platform $::env(PLATFORM_DIR)
set results $::env(RESULTS_DIR)
set views $::env(VIEWS_DIR)
set corner [string tolower $::env(VIEW_CORNER)]

# technology, cells and macro
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef

# libraries of one corner only, so that no arc of its model comes from another corner. LVT comes first
# because the first library sets the time unit, and the macro's view is in ns.
if { $corner ne "" } {
  set libs $platform/lib/NLDM
  set tag [string toupper $corner]
  foreach flavour {LVT SLVT} {
    read_liberty $libs/asap7sc7p5t_INVBUF_${flavour}_${tag}_nldm_220122.lib.gz
    read_liberty $libs/asap7sc7p5t_SIMPLE_${flavour}_${tag}_nldm_211120.lib.gz
    read_liberty $libs/asap7sc7p5t_AO_${flavour}_${tag}_nldm_211120.lib.gz
    read_liberty $libs/asap7sc7p5t_OA_${flavour}_${tag}_nldm_211120.lib.gz
    read_liberty $libs/asap7sc7p5t_SEQ_${flavour}_${tag}_nldm_220123.lib
  }
  # the macro has a typical view alone, which serves every corner
  read_liberty $libs/fakeram_256x64.lib
}

read_db $results/6_final.odb

if { $corner ne "" } {
  # timing model
  read_sdc $::env(VIEW_SDC)
  set_propagated_clock [all_clocks]
  # this corner's parasitics, extracted here from the routed wires with the rules given for the design
  # (the kit's, or the kit update's scaled ones), written for the top and read back for the model
  define_process_corner -ext_model_index 0 $tag
  extract_parasitics -ext_model_file $::env(VIEW_RCX_RULES)
  write_spef $views/leech_dsc_$corner.spef
  read_spef $views/leech_dsc_$corner.spef
  write_timing_model -library_name leech_dsc_$corner $views/leech_dsc_$corner.lib
} else {
  # netlists
  # the plain netlist leaves out the cells without logic, as the flow's own does. the one with supplies
  # keeps them, because layout versus schematic needs the decaps.
  write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $views/leech_dsc.v
  write_verilog -include_pwr_gnd $views/leech_dsc.pwr.v

  # abstract
  # the database closes the notch with obstructions on every layer, and the writer also closes whatever
  # lies outside an L-shaped die, which would cut off the pins on the notch edge. the abstract is therefore
  # written from the bounding box without those obstructions, with M1 to M7 closed over the L alone.
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set die [$block getDieArea]
  set boxes [lsort -unique [lmap obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }]]
  lassign [lindex $boxes 0] notch_x notch_y notch_right notch_top
  if { [llength $boxes] != 1 || $notch_right != [$die xMax] || $notch_top != [$die yMax] } {
    error "views: the obstructions of the database are not the notch alone"
  }
  foreach obstruction [$block getObstructions] {
    odb::dbObstruction_destroy $obstruction
  }
  $block setDieArea [odb::Rect [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
  foreach name {M1 M2 M3 M4 M5 M6 M7} {
    set layer [$tech findLayer $name]
    odb::dbObstruction_create $block $layer [$die xMin] [$die yMin] [$die xMax] $notch_y
    odb::dbObstruction_create $block $layer [$die xMin] $notch_y $notch_x [$die yMax]
  }
  write_abstract_lef $views/leech_dsc.lef

  # the notch-edge pins stand 0.1 um inside the edge, and the writer closes their layer up to it, which seals
  # them off from the top. the closed band above them is cut into pieces that leave a channel over each pin,
  # as wide as the pin and the wide-metal spacing (0.072 um) on each side. the writer merges channels made as
  # gaps between obstructions, so the written file is edited
  set channels {}
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if { [$box xMin] > $notch_x && [$box yMax] < $notch_y && [$box yMax] > $notch_y - 1000 } {
          dict lappend channels [[$box getTechLayer] getName] [list [$box xMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
  set space [ord::microns_to_dbu 0.072]
  set um { value { format %.3f [ord::dbu_to_microns $value] } }
  set file [open $views/leech_dsc.lef]
  set text [read $file]
  close $file
  dict for {name pins} $channels {
    set pins [lsort -integer -index 0 $pins]
    set closed [tcl::mathfunc::min {*}[lmap pin $pins { lindex $pin 2 }]]
    set band [list "     RECT  0 0 [apply $um [$die xMax]] [apply $um $closed] ;"]
    set x [$die xMin]
    foreach pin $pins {
      lappend band "     RECT  [apply $um $x] [apply $um $closed] [apply $um [expr { [lindex $pin 0] - $space }]] [apply $um $notch_y] ;"
      set x [expr { [lindex $pin 1] + $space }]
    }
    lappend band "     RECT  [apply $um $x] [apply $um $closed] [apply $um [$die xMax]] [apply $um $notch_y] ;"
    set pattern "(\n    LAYER $name ;\n)     RECT  0 0 \\S+ \\S+ ;\n"
    if { [regsub $pattern $text "\\1[join $band \n]\n" text] != 1 } {
      error "views: no closed band of $name above the notch-edge pins in the abstract"
    }
  }
  set file [open $views/leech_dsc.lef w]
  puts -nonewline $file $text
  close $file
}
