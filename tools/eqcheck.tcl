# Proves a netlist of uop_cache equal to the RTL with eqcheck.
# Words: work folder, netlist, stages folder of its synthesis (or "-"), thread count, then the RTL files.
lassign $argv work netlist stages threads
set rtl_files [lmap file [lrange $argv 4 end] { file normalize $file }]
set template [file normalize [file join [file dirname [info script]] eqcheck.yaml]]
set netlist [file normalize $netlist]
if {$stages ne "-"} { set stages [file normalize $stages] }

# Libraries, read from the project's root
source tools/libraries.tcl
set libraries [lmap library $libraries { file normalize $library }]

# eqcheck refuses paths through links and inputs in its own folder, so it runs
# in the real folder with its inputs one level below.
file mkdir $work
set work [file dirname [file normalize $work/in]]
file delete -force $work/in $work/report.json $work/eqcheck.log
file mkdir $work/in
cd $work

# Reference without the scan outputs, which the RTL ties low
set lib_words {}
foreach library $libraries { lappend lib_words --lib $library }
exec gatesyn ref --top uop_cache {*}$lib_words --remove-port scan_out \
    --findings in/reference.findings -o in/reference.v {*}$rtl_files >@ stdout 2>@ stderr

# Netlist without the scan outputs, which the chains drive once stitched
set in [open $netlist r]
set text [read $in]
close $in
if {![regexp -indices {module\s+uop_cache\s*\(([^;]*)\)\s*;} $text -> header]} {
    puts stderr "eqcheck.tcl: $netlist holds no module uop_cache"
    exit 1
}
set ports [lmap port [split [string range $text {*}$header] ,] { string trim $port }]
set ports [lsearch -all -inline -not -exact $ports scan_out]
set text [string replace $text {*}$header [join $ports ", "]]
if {![regsub {output\s+\[15:0\]\s+scan_out\s*;} $text {wire [15:0] scan_out;} text]} {
    puts stderr "eqcheck.tcl: $netlist declares no output scan_out"
    exit 1
}
set out [open in/netlist.v w]
puts -nonewline $out $text
close $out

# Hints from the synthesis stages
set hints {[]}
if {$stages ne "-"} {
    file copy -force $stages in/stages
    set hints {['in/stages']}
}

# Job
set in [open $template r]
set job [read $in]
close $in
set quoted [lmap library $libraries { format '%s' $library }]
set job [string map [list @LIBERTY@ "\[[join $quoted {, }]\]" @HINTS@ $hints @THREADS@ $threads] $job]
set out [open job.yaml w]
puts -nonewline $out $job
close $out

# Only exit 0 is a proof: 1 is a difference, and 2 or more is no answer.
set status [catch {exec eqcheck --config job.yaml >@ stdout 2>@ stderr} message options]
set code 0
if {$status} {
    set code [lindex [dict get $options -errorcode] 2]
    if {$code eq ""} { set code 5 }
}
exit $code
