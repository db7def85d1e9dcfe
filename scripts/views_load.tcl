source [file join [file dirname [info script]] check_load.tcl]

set views_corners {slow ss typical tt fast ff}
set views_design [check_env views VIEWS_DESIGN]

# EVERY CORNER IN ONE SESSION
# Each corner gets its own cell views, standard cells first because the first
# file sets the units (ps, fF). The macros have a single typical view, which
# serves every corner.
proc views_read_corners {} {
  define_corners {*}[dict keys $::views_corners]
  set lib_dir [file join $::check_platform lib NLDM]
  dict for {corner tag} $::views_corners {
    set library_tag [string toupper $tag]
    foreach vt {RVT LVT SLVT} {
      foreach file [list \
          asap7sc7p5t_AO_${vt}_${library_tag}_nldm_211120.lib.gz \
          asap7sc7p5t_INVBUF_${vt}_${library_tag}_nldm_220122.lib.gz \
          asap7sc7p5t_OA_${vt}_${library_tag}_nldm_211120.lib.gz \
          asap7sc7p5t_SEQ_${vt}_${library_tag}_nldm_220123.lib \
          asap7sc7p5t_SIMPLE_${vt}_${library_tag}_nldm_211120.lib.gz] {
        read_liberty -corner $corner [check_file views [file join $lib_dir $file]]
      }
    }
    foreach macro $::check_macros {
      read_liberty -corner $corner [check_file views [file join $lib_dir $macro.lib]]
    }
  }
}

# The extraction of each corner, from FOLDER/DESIGN_TAG.spef.
proc views_read_extraction {folder} {
  dict for {corner tag} $::views_corners {
    read_spef -corner $corner [check_file views [file join $folder ${::views_design}_$tag.spef]]
  }
}

# Worst setup and hold slack of each corner, in ps.
proc views_worst_slacks {} {
  set slacks {}
  foreach corner [dict keys $::views_corners] {
    foreach {side delay} {setup max hold min} {
      set paths [find_timing_paths -corner $corner -path_delay $delay -sort_by_slack]
      if {[llength $paths] == 0} {
        check_error views "no $side path at $corner"
      }
      dict set slacks $corner $side [format %.2f [get_property [lindex $paths 0] slack]]
    }
  }
  return $slacks
}
