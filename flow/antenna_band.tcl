# ============================================================================
# antenna_band.tcl : gates within a ratio margin of the antenna limits
# ============================================================================

# check_antennas passes a net up to the limit, but the kit's antenna deck
# also counts the gates' Metal1 pins and the port's pin shape, which
# check_antennas leaves out: 5.4 more on the ratio of input port net
# local_data[1] (run 37), 2.7% of the limit of 200. A gate whose ratio,
# on any layer, lies within ANTENNA_RATIO_MARGIN percent of the limit that
# check_antennas applies there (200 without a diffusion joined on that layer,
# or the diffusion's higher limit with one) is in the band.
#
# antenna_band::read parses the report of 'check_antennas -verbose' and
# returns, for each gate pin in the band, a dict entry pin name ->
# {net ratio limit layer share} at its layer of highest share of its limit,
# with the number of nets and the highest share of any gate with its entry
# as {nets band share {pin net ratio limit layer}}. A report
# that has no net, or a line that the parser does not know, stops the
# session.

namespace eval antenna_band {}

proc antenna_band::read {path margin} {
  set scale [expr {1.0 - $margin / 100.0}]
  set band  [dict create]
  set nets  0
  set pairs 0
  set net   ""
  set pin   ""
  set layer ""
  set value ""
  set top   0.0
  set top_entry {}
  set file [open $path]
  while {[gets $file line] >= 0} {
    set text [string trim $line]
    if {$text eq ""} {
      continue
    }
    if {[regexp {^Net: (.+)$} $text -> net]} {
      incr nets
      set pin ""
    } elseif {[regexp {^Pin: +(\S+) \((\S+)\)$} $text -> pin master]} {
      set layer ""
    } elseif {[regexp {^Layer: (\S+)$} $text -> layer]} {
      set value ""
    } elseif {[regexp {^(Partial|Cumulative) (side )?area ratio: +([-0-9.]+)$} $text -> kind side value]} {
    } elseif {[regexp {^Required ratio: +([-0-9.]+) \(([A-Za-z ]+)\)$} $text -> limit what]} {
      if {$value eq "" || $pin eq "" || $layer eq ""} {
        close $file
        utl::error FLW 950 "antenna_band: a limit without a ratio in $path: '$text'"
      }
      incr pairs
      if {$limit > 0 && $value / $limit > $top} {
        set top [expr {$value / $limit}]
        set top_entry [list $pin $net $value $limit $layer]
      }
      if {$limit > 0 && $value > $limit * $scale} {
        set over [expr {$value / $limit}]
        if {![dict exists $band $pin] || $over > [lindex [dict get $band $pin] 4]} {
          dict set band $pin [list $net $value $limit $layer $over]
        }
      }
      set value ""
    } elseif {[regexp {^\[(INFO|WARNING)} $text]} {
    } else {
      close $file
      utl::error FLW 951 "antenna_band: cannot parse '$text' in $path"
    }
  }
  close $file
  if {$nets == 0 || $pairs == 0} {
    utl::error FLW 952 "antenna_band: no net in $path"
  }
  return [list $nets $band $top $top_entry]
}

# The database's instance terminal of a pin as the report names it
proc antenna_band::iterm {block name} {
  set slash [string last "/" $name]
  set inst_name [string range $name 0 [expr {$slash - 1}]]
  set term_name [string range $name [expr {$slash + 1}] end]
  foreach candidate [list $inst_name [string map {\\ ""} $inst_name]] {
    set inst [$block findInst $candidate]
    if {$inst ne "NULL"} {
      set iterm [$inst findITerm $term_name]
      if {$iterm ne "NULL"} {
        return $iterm
      }
    }
  }
  utl::error FLW 953 "antenna_band: no pin $name in the database"
}
