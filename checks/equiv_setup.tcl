lassign $argv level what
source flow/lib/kit.tcl
set blackboxes {}
set macro_libs {}
source flow/$level/setup.tcl

switch -- $what {
    rtl        { puts [lsort $rtl_files] }
    blackboxes { puts $blackboxes }
    libs {
        set libs [kit_libs SS $vts]
        if {[dict exists $macro_libs SS]} {
            foreach file [dict get $macro_libs SS] {
                if {[file rootname [file tail $file]] ni [lmap box $blackboxes { format %s_SS $box }]} { lappend libs $file }
            }
        }
        puts $libs
    }
    default { error "unknown list $what" }
}
