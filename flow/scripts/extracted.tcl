# Extracted parasitics at the slow and fast corners
# The kit's extraction rules have one corner, so the slow and fast corners
# read the nominal extraction with the capacitance unit scaled by 1.12 and
# 0.88. NAME.spef is read and NAME_slow.spef and NAME_fast.spef are written.
proc read_extracted {name} {
    foreach {corner scale} {slow 1.12 fast 0.88} {
        set in [open $name.spef]
        set out [open ${name}_$corner.spef w]
        while {[gets $in line] >= 0} {
            if {$line eq "*C_UNIT 1 PF"} {
                set line "*C_UNIT $scale PF"
            }
            puts $out $line
        }
        close $in
        close $out
        read_spef -corner $corner ${name}_$corner.spef
    }
}
