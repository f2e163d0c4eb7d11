# Copies a Liberty file without its internal_power and leakage_power groups and its cell_leakage_power.
# The drop analysis then charges each macro only the fixed power that the specification gives it.
lassign $argv source target

set in [open $source r]
set out [open $target w]
set depth 0
set skipping 0
set dropped 0
while {[gets $in line] >= 0} {
    if {!$skipping && [regexp {^\s*(internal_power|leakage_power)\s*\(} $line]} {
        set skipping 1
        set depth 0
        incr dropped
    }
    if {$skipping} {
        incr depth [regexp -all {\{} $line]
        incr depth -[regexp -all {\}} $line]
        if {$depth <= 0 && [string match "*\}*" $line]} {
            set skipping 0
        }
        continue
    }
    if {[regexp {^\s*cell_leakage_power\s*:} $line]} {
        incr dropped
        continue
    }
    puts $out $line
}
close $in
close $out

if {$dropped == 0} {
    puts stderr "strip_power: $source has no power groups"
    exit 1
}
