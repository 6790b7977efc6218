index($0, "    pin(\"" pin "\")") == 1 { inside = 1 }
inside && index($0, "timing_type : " check ";") { arc = 1 }
arc && /values\("/ {
  match($0, /"[^"]*"/)
  value = to != "" ? to : substr($0, RSTART + 1, RLENGTH - 2) * factor
  $0 = substr($0, 1, RSTART - 1) "\"" sprintf("%.5f", value) "\"" substr($0, RSTART + RLENGTH)
}
arc && /^      }$/ { arc = 0 }
inside && /^    }$/ { inside = 0 }
{ print }
