# Cut resistance from the technology LEF

# Give the cuts the technology LEF's resistance again, as sign-off does.
# The platform's set_layer_rc leaves a tenth of it in the database.
proc restore_cut_resistance {lef_file} {
    set tech [ord::get_db_tech]
    set layer NULL
    set lef [open $lef_file]
    while {[gets $lef line] >= 0} {
        if {[regexp {^(\S+)\s*(\S*)} $line -> keyword name]} {
            set layer [expr {$keyword eq "LAYER" ? [$tech findLayer $name] : "NULL"}]
        }
        if {$layer ne "NULL" && [$layer getType] eq "CUT" && [regexp {^\s+RESISTANCE\s+([0-9.]+)\s*;} $line -> ohms]} {
            $layer setResistance $ohms
            puts "cut [$layer getName] $ohms ohm"
        }
    }
    close $lef
}
