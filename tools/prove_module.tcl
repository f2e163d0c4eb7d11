# Proves two RTL versions of one module without registers equal with eqcheck, every input free.
# Words: work folder, top module, thread count, golden RTL file, candidate RTL file.
lassign $argv work top threads golden candidate
set golden_path [file normalize $golden]
set candidate_path [file normalize $candidate]

# Gate libraries of one flavour, read from the project's root
source tools/libraries.tcl
set libraries [lmap library [lsearch -all -inline -glob $libraries *_RVT_*] { file normalize $library }]

# eqcheck refuses paths through links and inputs in its own folder, so it runs
# in the real folder with its inputs one level below.
file mkdir $work
set work [file dirname [file normalize $work/in]]
cd $work
file delete -force in synth.log {*}[glob -nocomplain job_*.yaml report_*.json eqcheck_*.log]
file mkdir in

proc stop {message} {
    puts "PROOF FAIL: no proof, $message"
    exit 2
}

# References
# Unknown values and latches would leave the meaning of "equal" to the
# reader, so a module that has them is refused here.
foreach {name source} [list golden $golden_path candidate $candidate_path] {
    if {[catch {exec gatesyn ref --top $top --findings in/$name.findings -o in/$name.v $source >@ stdout 2>@ stderr}]} {
        stop "the reference of $source was not written"
    }
    set in [open in/$name.findings r]
    set findings [read $in]
    close $in
    if {[regexp -line {^(x|z|undriven|latch|full_case|parallel_case) .*$} $findings finding]} {
        stop "the reference of $source holds '$finding'"
    }
    set in [open in/$name.v r]
    set text [read $in]
    close $in
    if {[regexp {\\\$[a-z]*(dff|dlatch|mem)[a-z_]*} $text cell]} {
        stop "the reference of $source holds a register ($cell)"
    }
}

# Candidate netlist
# eqcheck reads word-level cells in the golden design only, so the candidate
# is synthesized and the netlist is proved equal to both references. Together
# the two proofs make the candidate RTL equal to the golden RTL.
set lib_words {}
foreach library $libraries { lappend lib_words --lib $library }
if {[catch {exec gatesyn --top $top {*}$lib_words --provable --threads $threads --stages in/stages \
        -o in/netlist.v $candidate_path > synth.log 2>@1}]} {
    stop "synthesis of $candidate failed, see $work/synth.log"
}

# Jobs
# Only exit 0 with an equivalent verdict counts: 1 is a difference, 2 or more
# is no answer, a time-out included.
proc prove {name} {
    global libraries threads top
    set quoted [lmap library $libraries { format '%s' $library }]
    set out [open job_$name.yaml w]
    puts $out "input_paths:"
    puts $out "  - \['in/$name.v', 'in/$name.v.boxes'\]"
    puts $out "  - \['in/netlist.v', 'in/$name.v.boxes'\]"
    puts $out "verilog_design1_top: '$top'"
    puts $out "verilog_design2_top: '$top'"
    puts $out "liberty_files: \[[join $quoted {, }]\]"
    puts $out "mode: replace"
    puts $out "golden_x: free"
    puts $out "coarse_cells: true"
    puts $out "hints: \['in/stages'\]"
    puts $out "threads: $threads"
    puts $out "budget_wall_s: 900"
    puts $out "report_json: 'report_$name.json'"
    puts $out "log_file: 'eqcheck_$name.log'"
    close $out

    set code 0
    if {[catch {exec eqcheck --config job_$name.yaml >@ stdout 2>@ stderr} message options]} {
        set error [dict get $options -errorcode]
        set code 5
        if {[lindex $error 0] eq "CHILDSTATUS"} { set code [lindex $error 2] }
    }
    set verdict ""
    if {[file exists eqcheck_$name.log]} {
        set in [open eqcheck_$name.log r]
        regexp {Verdict: (\S+)} [read $in] -> verdict
        close $in
    }
    if {$code == 0 && $verdict ne "EQUIVALENT"} { set code 5 }
    return $code
}

set netlist_code [prove candidate]
set golden_code [prove golden]
puts "eqcheck exit $netlist_code for the netlist against $candidate, $golden_code against $golden"

# Verdict
if {$netlist_code == 0 && $golden_code == 0} {
    puts "PROOF PASS: $candidate equals $golden at every output of $top, every input free"
    exit 0
}
if {$netlist_code == 0 && $golden_code == 1} {
    set point "some output"
    set in [open eqcheck_golden.log r]
    regexp {Found difference for PO: (\S+)} [read $in] -> point
    close $in
    puts "PROOF FAIL: $candidate differs from $golden at $point"
    exit 1
}
stop "the netlist was not proved equal to both references"
