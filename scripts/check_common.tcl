# Failure and tool calls shared by the project's own check scripts

proc check_failed {message} {
  puts "$::check_name FAIL: $message"
  exit 1
}

proc run {what args} {
  if {[catch {exec {*}$args 2>@1} output]} {
    puts $output
    check_failed "$what did not run"
  }
  return $output
}
