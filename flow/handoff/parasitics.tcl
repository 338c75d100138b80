# Parasitics of a routed level at the typical, slow and fast corners

read_db $::env(HANDOFF_DB)
define_process_corner -ext_model_index 0 typical
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
set stem $::env(HANDOFF_SPEF_STEM)
write_spef ${stem}_typ.spef

# slow and fast
# The kit's rules hold one model, so the other corners take the typical
# extraction with the capacitance unit scaled by 12%, the spread that
# sign-off takes for this kit.
set typical [open ${stem}_typ.spef]
set text [read $typical]
close $typical
foreach {corner unit} {slow 1.12 fast 0.88} {
    set scaled [regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $unit PF"]
    if {$scaled eq $text} {
        error "${stem}_typ.spef has no capacitance unit of 1 PF to scale"
    }
    set out [open ${stem}_$corner.spef w]
    puts -nonewline $out $scaled
    close $out
}
