proc cannot_run {message} {
  puts "FAIL: cannot run: $message"
  exit 1
}

proc require_env {names} {
  foreach name $names {
    if {![info exists ::env($name)] || $::env($name) eq ""} { cannot_run "$name is not set" }
  }
}

set misses 0
set miss_limit 40
proc miss {text} {
  incr ::misses
  if {$::misses <= $::miss_limit} { puts "MISS $text" }
}
