# Layout check verdicts

set passed 0
set failed 0

# Print one check's verdict and count it
proc verdict {name ok detail} {
    global passed failed
    if {$ok} {
        incr passed
        puts "PASS  $name: $detail"
    } else {
        incr failed
        puts "FAIL  $name: $detail"
    }
}

# Stop with a failure when an input is missing
proc need_file {label path} {
    if {$path eq "" || ![file exists $path]} {
        puts "FAIL  inputs: $label ([expr {$path eq {} ? {unset} : $path}]) is missing"
        puts "0 passed, 1 failed"
        exit 1
    }
    return $path
}

