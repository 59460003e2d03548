# ==============================================================================
# fillers.tcl   Filler masters of every threshold flavour
# ==============================================================================

# The filler placer wants fillers of each flavour that the rows hold
# (DPL-0050), so each filler of the settings is taken in every flavour.
proc filler_masters {} {
    global filler_cells vt_tags
    set masters {}
    foreach cell $filler_cells {
        foreach tag $vt_tags {
            lappend masters [regsub {_[A-Z]+$} $cell _$tag]
        }
    }
    return $masters
}
