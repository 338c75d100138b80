# Die and core area of the top from the engine abstract, as "x0 y0 x1 y1"

set lef [lindex $argv 0]
set engine_width 0
set engine_height 0
if {[file readable $lef]} {
    set in_engine 0
    set stream [open $lef]
    while {[gets $stream line] >= 0} {
        if {[regexp {^\s*MACRO\s+smc_engine\s*$} $line]} {
            set in_engine 1
        } elseif {$in_engine && [regexp {SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} $line -> engine_width engine_height]} {
            break
        }
    }
    close $stream
}
if {$engine_width == 0} {
    puts stderr "die_size: no smc_engine outline in '$lef'"
    puts "0 0 0 0"
    exit 1
}

# Rows are 3.78 um and sites 0.48 um
set row 3.78
set site 0.48
set height [expr {2 * $engine_height + $::env(TOP_CHANNEL) + 2 * $::env(TOP_MARGIN_NS)}]
set height [expr {ceil($height / $row - 1e-6) * $row}]
set width [expr {ceil(1.5 * $height / $site - 1e-6) * $site}]
puts [format "0 0 %.2f %.2f" $width $height]
