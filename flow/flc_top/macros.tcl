# ============================================================================
# macros.tcl : slice columns and fences in the spine
# ============================================================================

set block [ord::get_db_block]

# ---------------------------------------------------------------- slices
# Rows from north to south hold slices 0 and 4, 1 and 5, 2 and 6, 3 and 7.
# The east column is the same abstract mirrored, so its L2 pins face east.
# Strips are 8 um west and east and 16 um north and south, the spine is
# 36 um and the channels between rows 8 um, so the outline follows the
# slice side P as (2 P + 52) x (4 P + 56).
set die         [$block getDieArea]
set die_height  [ord::dbu_to_microns [$die dy]]
set slice_side  [ord::dbu_to_microns [[[ord::get_db] findMaster flc_slice] getWidth]]
# Origins snap to 0.432 um in x and 2.16 um in y, common multiples of the
# site, the row and the M4/M5 pitch, so the slice pins stay on the top's
# tracks and its L2 pins line up with the outline pins.
proc snap {value step} {
  return [expr {round($value / $step) * $step}]
}
set west_x      [snap 8.0 0.432]
set east_x      [snap [expr {8.0 + $slice_side + 36.0}] 0.432]
set row_pitch   [snap [expr {$slice_side + 8.0}] 2.16]
set top_row_y   [snap [expr {$die_height - 16.0 - $slice_side}] 2.16]

foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne "flc_slice" } {
    continue
  }
  if { ![regexp {^u_slice([0-7])$} [$inst getName] -> index] } {
    utl::error FLW 930 "macros: unexpected slice instance [$inst getName]"
  }
  set row [expr {$index % 4}]
  set y   [expr {$top_row_y - $row * $row_pitch}]
  if { $index < 4 } {
    place_macro -macro_name [$inst getName] -location [list $west_x $y] -orientation R0
  } else {
    place_macro -macro_name [$inst getName] -location [list $east_x $y] -orientation MY
  }
  $inst setPlacementStatus FIRM
}

# ---------------------------------------------------------------- spine fences
# Cells are found by the instance path that flat synthesis keeps on the
# registers. The logic between them is left free and follows its registers.
# The box shrinks to whole sites and rows. The legalizer puts a cell on the
# site grid, so a fence edge inside a site leaves the cells of that site
# column or row partly outside, and the placement check then fails them.
proc fence {name box patterns {members {}}} {
  set block  [ord::get_db_block]
  set dbu    [$block getDbUnitsPerMicron]
  set row    [lindex [$block getRows] 0]
  set site   [$row getSite]
  lassign [$row getOrigin] origin_x origin_y
  set site_w [$site getWidth]
  set site_h [$site getHeight]
  lassign $box x1 y1 x2 y2
  set x1 [expr {$origin_x + int(ceil((round($x1 * $dbu) - $origin_x) / double($site_w))) * $site_w}]
  set x2 [expr {$origin_x + int(floor((round($x2 * $dbu) - $origin_x) / double($site_w))) * $site_w}]
  set y1 [expr {$origin_y + int(ceil((round($y1 * $dbu) - $origin_y) / double($site_h))) * $site_h}]
  set y2 [expr {$origin_y + int(floor((round($y2 * $dbu) - $origin_y) / double($site_h))) * $site_h}]
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region $x1 $y1 $x2 $y2
  set group [odb::dbGroup_create $region $name]
  set count 0
  foreach inst $members {
    $group addInst $inst
    incr count
  }
  foreach inst [$block getInsts] {
    if { [llength $patterns] == 0 } {
      break
    }
    foreach pattern $patterns {
      if { [regexp "^${pattern}\[./\]" [$inst getName]] } {
        $group addInst $inst
        incr count
        break
      }
    }
  }
  if { $count == 0 } {
    utl::error FLW 931 "macros: no cells found for $name"
  }
  utl::info FLW 932 "macros: $count cells of $name fenced at\
    [ord::dbu_to_microns $x1] [ord::dbu_to_microns $y1] [ord::dbu_to_microns $x2] [ord::dbu_to_microns $y2]"
}

set spine_x1  [expr {$west_x + $slice_side + 1.0}]
set spine_x2  [expr {$east_x - 1.0}]
set middle_y  [expr {$die_height / 2.0}]

# Each 544-bit station stands at a fixed depth of the spine, near the
# north edge, at mid-height and near the south edge, so every bus bit
# sees the same three hops.
fence u_bus_north [list $spine_x1 [expr {$die_height - 38.0}] $spine_x2 [expr {$die_height - 22.0}]] u_bus_north
fence u_bus_mid   [list $spine_x1 [expr {$middle_y - 8.0}]    $spine_x2 [expr {$middle_y + 8.0}]]    u_bus_mid

# The south station mirrors the north one, the same depth from the south
# edge, so the bus stays in the spine from pin to pin and never crosses a
# slice.
fence u_bus_south [list $spine_x1 22.0 $spine_x2 38.0] u_bus_south

# ---------------------------------------------------------------- agent
# The agent serves the metadata port and the chain ends of slices 3 and 7,
# whose pins lie on the slices' south edges. It stands in the spine beside
# slices 3 and 7, north of the south station, and its chain and port wires
# reach it through the south strip. In the 12 um strip itself its
# horizontal wiring overflowed (runs/top_grt_r8.rst). Flat synthesis leaves
# the agent's logic unnamed, and unfenced it followed the status reads up
# the spine, so the fence also takes every gate whose outputs feed only the
# agent's registers and such gates, found backwards from the registers.
proc exclusive_cone {seeds} {
  set members [dict create]
  foreach inst $seeds {
    dict set members [$inst getName] 1
  }
  set frontier $seeds
  set cone {}
  while { [llength $frontier] > 0 } {
    set next {}
    foreach inst $frontier {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if { ![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL" } {
          continue
        }
        set driver [$net getFirstOutput]
        if { $driver eq "NULL" } {
          continue
        }
        set gate   [$driver getInst]
        set master [$gate getMaster]
        if { [dict exists $members [$gate getName]] || [$master isBlock] || [$master isSequential]
             || [string match {TIE*} [$master getName]] || [string match {ICG*} [$master getName]] } {
          continue
        }
        set inside 1
        foreach output [$gate getITerms] {
          if { ![$output isOutputSignal] || [$output getNet] eq "NULL" } {
            continue
          }
          if { [llength [[$output getNet] getBTerms]] > 0 } {
            set inside 0
          }
          foreach load [[$output getNet] getITerms] {
            if { [$load isInputSignal] && ![dict exists $members [[$load getInst] getName]] } {
              set inside 0
            }
          }
        }
        if { $inside } {
          dict set members [$gate getName] 1
          lappend next $gate
          lappend cone $gate
        }
      }
    }
    set frontier $next
  }
  return $cone
}

set agent_registers {}
foreach inst [$block getInsts] {
  if { [regexp {^u_agent[./]} [$inst getName]] } {
    lappend agent_registers $inst
  }
}
# The agent's clock gates carry no instance path either. A gate whose
# gated clock reaches only agent registers joins them, and so does the
# enable logic that feeds only such gates and registers. Left out, all
# 249 gates stood outside the fence on its 3 um margins in signoff_r8,
# and their enable paths from the metadata port ran up to the channel
# above the fence and back: 50 of the 63 setup misses at SS, worst
# -25.7 ps (runs/top_agent_r1.rst).
set agent_names [dict create]
foreach inst $agent_registers {
  dict set agent_names [$inst getName] 1
}
set agent_gates {}
foreach inst [$block getInsts] {
  if { ![string match {ICG*} [[$inst getMaster] getName]] } {
    continue
  }
  set gclk [$inst findITerm GCLK]
  if { $gclk eq "NULL" || [$gclk getNet] eq "NULL" } {
    continue
  }
  set loads 0
  set inside 1
  foreach load [[$gclk getNet] getITerms] {
    if { $load eq $gclk } {
      continue
    }
    incr loads
    if { ![dict exists $agent_names [[$load getInst] getName]] } {
      set inside 0
    }
  }
  if { $inside && $loads > 0 } {
    lappend agent_gates $inst
  }
}
utl::info FLW 935 "macros: [llength $agent_gates] clock gates drive only the agent's registers"
set agent_logic [exclusive_cone [concat $agent_registers $agent_gates]]
utl::info FLW 934 "macros: [llength $agent_logic] gates feed only the agent's registers and clock gates"
set agent_members [concat $agent_registers $agent_gates $agent_logic]

# The fence takes the spine's width less 3 um a side and the height that
# holds its cells at AGENT_UTIL from its south edge up, so the decode nets
# of the agent span no more than its content needs. At the whole height
# to the channel (143 um) it stood at 38.5% and its 41-load decode nets
# reached their loads over chains of BUFx24 wire buffers (signoff_r8).
set agent_util 0.55
set agent_area 0.0
foreach inst $agent_members {
  set master [$inst getMaster]
  set agent_area [expr {$agent_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
set agent_x1 [expr {$spine_x1 + 3.0}]
set agent_x2 [expr {$spine_x2 - 3.0}]
set split_y [ord::dbu_to_microns [[[$block findInst u_slice3] getBBox] yMax]]
set agent_y2 [expr {min($split_y - 6.0, 41.0 + $agent_area / $agent_util / ($agent_x2 - $agent_x1))}]
utl::info FLW 936 "macros: agent cells [format %.1f $agent_area] um2, fence top at [format %.2f $agent_y2] um"
fence u_agent [list $agent_x1 41.0 $agent_x2 $agent_y2] {} $agent_members

# The register path sits under its north edge pins. Its fence leaves 6 um
# of spine free on each side for the tie cells and row logic at the
# slices' spine pins, which the legalizer could not otherwise reach.
set inner_x1 [expr {$spine_x1 + 6.0}]
set inner_x2 [expr {$spine_x2 - 6.0}]
fence u_register [list $inner_x1 [expr {$die_height - 140.0}] $inner_x2 [expr {$die_height - 40.0}]] \
  {u_reg_port u_reg_bridge u_reg_file}
