# One view of the final layout for the integrator: VIEW is lef, spef, sdc or liberty, written to VIEW_FILE.
# A Liberty model takes its corner from VIEW_CORNER (slow, typical or fast), and a session holds that corner
# alone, so that no arc of the model mixes two corners.

source [file dirname [info script]]/../flow/common.tcl

set view $::env(VIEW)
set corner [expr {[info exists ::env(VIEW_CORNER)] ? $::env(VIEW_CORNER) : "slow"}]
set suffix [dict get {slow SS typical TT fast FF} $corner]
set libs {}
foreach vt {LVT SLVT RVT} {
    foreach group {INVBUF_*_@_nldm_220122.lib.gz SIMPLE_*_@_nldm_211120.lib.gz AO_*_@_nldm_211120.lib.gz
                   OA_*_@_nldm_211120.lib.gz SEQ_*_@_nldm_220123.lib} {
        set lib $lib_dir/asap7sc7p5t_[string map [list * $vt @ $suffix] $group]
        if {$suffix ne "SS"} {
            read_liberty $lib
        }
        lappend libs $lib
    }
}
define_scene $corner -liberty [concat $libs $lib_dir/fakeram_256x64.lib $lib_dir/fakeram_256x128.lib]

read_db $results/6_final.odb
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
set_layers

switch $view {
    lef {
        # The abstract blocks the whole bounding box. Each blockage is cut to the L, so the northeast
        # quarter stays free for the tile color buffer.
        write_abstract_lef -bloat_occupied_layers $::env(VIEW_FILE)
        set block [ord::get_db_block]
        set dbu [$block getDbUnitsPerMicron]
        set die [$block getDieArea]
        foreach point [[$block getDieAreaPolygon] getPoints] {
            lassign $point x y
            if {$x ni [list [$die xMin] [$die xMax]] && $y ni [list [$die yMin] [$die yMax]]} {
                set notch_x [expr {double($x) / $dbu}]
                set notch_y [expr {double($y) / $dbu}]
            }
        }
        set width [expr {double([$die dx]) / $dbu}]
        set height [expr {double([$die dy]) / $dbu}]
        set whole [format "RECT  0 0 %g %g ;" $width $height]
        set arms [format "RECT  0 0 %g %g ;\n     RECT  0 %g %g %g ;" \
            $width $notch_y $notch_y $notch_x $height]
        set file [open $::env(VIEW_FILE)]
        set text [read $file]
        close $file
        if {[string first $whole $text] < 0} {
            error "the abstract has no blockage over the whole bounding box to cut to the L"
        }
        set file [open $::env(VIEW_FILE) w]
        puts -nonewline $file [string map [list $whole $arms] $text]
        close $file
    }
    sdc {
        write_sdc -map_hpins $::env(VIEW_FILE)
    }
    spef {
        set_extraction_rules_file $platform/rcx_patterns.rules
        extract_parasitics
        write_spef $::env(VIEW_FILE)
    }
    liberty {
        set_extraction_rules_file $platform/rcx_patterns.rules
        extract_parasitics -for_timing
        write_timing_model -scene $corner -library_name ${::env(DESIGN_TOP)}_$corner $::env(VIEW_FILE)
    }
    default {
        error "unknown view $view"
    }
}

# The first line of an abstract or a model names its make target and sources in place of the writer's stamp.
if {$view in {lef liberty}} {
    set file [open $::env(VIEW_FILE)]
    set text [read $file]
    close $file
    set header [expr {$view eq "lef" ? "# $::env(VIEW_HEADER)" : "/* $::env(VIEW_HEADER) */"}]
    if {![regexp {^[^\n]*generated-by[^\n]*\n} $text stamp]} {
        error "the $view view has no stamp line to replace"
    }
    set file [open $::env(VIEW_FILE) w]
    puts -nonewline $file "$header\n[string range $text [string length $stamp] end]"
    close $file
}
