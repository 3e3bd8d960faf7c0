# Sessions after placement: one mode at a time, at the slow, typical and fast corners.
# Scenes from define_scene -liberty time the wrong libraries in this OpenROAD (fast slower than slow),
# so corners come from define_corners and each mode is repaired in a session of its own.

set back_corners {ss SS tt TT ff FF}

# Kit Liberty of one corner, the releases that sign-off reads. The fast RVT SIMPLE group ships in two
# releases, and a glob on the corner alone would load both.
proc corner_libs {corner vts} {
  global lib_dir
  set releases {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120}
  set files {}
  foreach vt $vts {
    dict for {group release} $releases {
      lappend files $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$release.lib.gz
    }
    lappend files $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  return $files
}

# The macros have a typical view only, which serves every corner
proc read_corner_views {corners} {
  global tech_lef cell_lefs macro_lefs vt_list macro_libs
  suppress_message STA 1212
  suppress_message STA 1140
  suppress_message STA 1111
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
  define_corners {*}[dict keys $corners]
  dict for {corner kit_corner} $corners {
    foreach lib [concat [corner_libs $kit_corner $vt_list] $macro_libs] {
      read_liberty -corner $corner $lib
    }
  }
}

proc load_corner_stage {name {corners ""}} {
  global build back_corners
  if {$corners eq ""} { set corners $back_corners }
  read_corner_views $corners
  read_db $build/$name.odb
  set_estimates
}

# After the tree the SDC puts each port budget on the mean clock arrival, so clock_tree_built is set first
proc read_mode_sdc {file_name {built 1}} {
  set ::clock_tree_built $built
  read_sdc $file_name
}
