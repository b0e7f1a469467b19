# ============================================================================
# views.tcl    hand-off views of the finished block
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] config_backend.tcl]

set_thread_count $threads

# Each Liberty model is written in a session that loads its own corner
# alone. With both loaded, the fast model takes the slow clock-to-output.
set part       $::env(VIEW_PART)
set final_dir  [file join $flow_dir final]
set views_dir  [file join $flow_dir views]
file mkdir $views_dir

# ----------------------------------------------------------------------------
# Liberty model of one mode and corner
# ----------------------------------------------------------------------------

if {$part eq "model"} {
    set mode   $::env(VIEW_MODE)
    set corner $::env(VIEW_CORNER)

    # A model timed with the slow library's port drivers counts that driver
    # into every arc, which the top then counts again. The constraints are
    # copied without them, into a folder of this session's own.
    set model_sdc_dir [file join $flow_dir model_sdc ${mode}_$corner]
    file mkdir $model_sdc_dir
    foreach sdc [glob [file join [file dirname $sdc_func] pansharp.*.sdc]] {
        set source [open $sdc]
        set lines [split [read $source] \n]
        close $source
        set copy [open [file join $model_sdc_dir [file tail $sdc]] w]
        puts -nonewline $copy [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\M}] \n]
        close $copy
    }

    # Models of the cell library that sign-off reads keep their names. The
    # kit's own revision gets a set of its own, named by revision.
    set libs [set ${corner}_libs]
    set name pansharp_${mode}_[dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
    if {$::env(VIEW_CELLS) eq "kit"} {
        set cell_lib [file join $kit sg13g2_stdcell lib [file tail [lindex $libs 0]]]
        set libs [lreplace $libs 0 0 $cell_lib]
        append name _cells0p1p4
    } elseif {$::env(VIEW_CELLS) ne "platform"} {
        error "VIEW_CELLS is $::env(VIEW_CELLS), not platform or kit"
    }
    foreach lib $libs {
        if {![file readable $lib]} { error "missing Liberty file $lib" }
        read_liberty $lib
    }
    read_db [file join $final_dir pansharp.odb]
    read_spef [file join $views_dir pansharp_$corner.spef]
    set ::clock_tree_built 1
    read_sdc [file join $model_sdc_dir pansharp.$mode.sdc]
    set_propagated_clock [all_clocks]

    write_timing_model -library_name $name -cell_name pansharp [file join $views_dir $name.lib]
    report_clock_latency

# ----------------------------------------------------------------------------
# Parasitics with the fill
# ----------------------------------------------------------------------------

# The hand-off SPEF carries the metal fill of the GDS, extracted as grounded
# shapes, and is scaled to each corner as the routed parasitics are.
} elseif {$part eq "parasitics"} {
    set source [open $::env(VIEW_FILL_SPEF)]
    set text [read $source]
    close $source
    dict for {corner scale} $::rc_spread {
        if {![regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF" corner_text]} {
            error "$::env(VIEW_FILL_SPEF) has no capacitance unit of 1 PF to scale"
        }
        set target [open [file join $views_dir pansharp_$corner.spef] w]
        puts -nonewline $target $corner_text
        close $target
    }

# ----------------------------------------------------------------------------
# Abstract, netlist and parasitics
# ----------------------------------------------------------------------------

} elseif {$part eq "layout"} {
    read_db [file join $final_dir pansharp.odb]

    # Every layer that the block uses is blocked over its whole area, so the
    # top routes across it on TopMetal2 alone.
    write_abstract_lef -bloat_occupied_layers [file join $views_dir pansharp.lef]
    write_verilog -remove_cells $fill_cells [file join $views_dir pansharp.v]

    file copy -force [file join $final_dir pansharp.gds] [file join $views_dir pansharp.gds]

} else {
    error "VIEW_PART is $part, not model, parasitics or layout"
}
