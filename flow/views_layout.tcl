source flow/views_setup.tcl

# ABSTRACT
# Every layer that the block draws on is blocked whole, so that the chip routes no wire through
# the gaps in the block's own wiring. Written before the extraction, which drops the router's
# patches from the database.
write_abstract_lef -bloat_occupied_layers $work/abstract.lef

# PARASITICS
# One extraction with the platform's rules. Sign-off's slow and fast corners take 1.12 and 0.88 of
# its capacitance, so the corner files differ from the typical one only in their capacitance unit.
set_extraction_rules_file $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules
extract_parasitics
write_spef $work/extracted.spef

set source [open $work/extracted.spef r]
set text [read $source]
close $source
foreach {corner scale} {slow 1.12 typical 1 fast 0.88} {
    if {[regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF" scaled] != 1} {
        error "no '*C_UNIT 1 PF' line in $work/extracted.spef"
    }
    set spef [open $views/$::env(TOP)_$corner.spef w]
    puts -nonewline $spef $scaled
    close $spef
}
