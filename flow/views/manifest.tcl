# Views manifest

# Take the manifest's path, then view=source pairs with each view named from the manifest's folder
set manifest [lindex $argv 0]
set pairs [lrange $argv 1 end]
set views_dir [file dirname $manifest]

# Stop on a view that is missing or empty, or a file that the list does not name
set faults {}
set listed {}
foreach pair $pairs {
    lassign [split $pair =] name source
    set view [file join $views_dir $name]
    lappend listed [file normalize $view]
    if {![file exists $view]} {
        lappend faults "missing $view"
    } elseif {[file size $view] == 0} {
        lappend faults "empty $view"
    }
}
set folders [list $views_dir]
while {[llength $folders]} {
    set folders [lassign $folders folder]
    foreach path [glob -nocomplain -directory $folder *] {
        if {[file isdirectory $path]} {
            lappend folders $path
        } elseif {[file normalize $path] ni $listed && [file normalize $path] ne [file normalize $manifest]} {
            lappend faults "unlisted $path"
        }
    }
}
if {[llength $faults]} {
    foreach fault $faults {
        puts "views: $fault"
    }
    puts "views: FAIL, [llength $faults] faults in $views_dir"
    exit 1
}

# Checksum of one file
proc sha256 {path} {
    lindex [exec sha256sum $path] 0
}

# Name the commit and the databases
set out [open $manifest.partial w]
set commit [exec git rev-parse HEAD]
set state [expr {[exec git status --porcelain] eq "" ? "clean" : "with uncommitted changes"}]
puts $out "# Hand-off views of age_channel and age_top"
puts $out "commit $commit ($state)"
foreach pair $::env(DATABASES) {
    lassign [split $pair =] level database
    puts $out [format "database %s %s %d %s %s" $level $database [file size $database] [sha256 $database] \
        [clock format [file mtime $database] -format "%Y-%m-%d %H:%M:%S"]]
}

# List every view with its size, checksum and source
puts $out "# view, bytes, sha256, made from"
foreach pair $pairs {
    lassign [split $pair =] name source
    set view [file join $views_dir $name]
    puts $out [format "%s %d %s %s" $name [file size $view] [sha256 $view] $source]
}
close $out
file rename -force $manifest.partial $manifest
puts "views: [llength $pairs] views listed in $manifest"
