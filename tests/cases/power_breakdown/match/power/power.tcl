set ::so::libs [list "tests/cases/power_breakdown/cells.lib" "/elsewhere/power/macro0.lib"]
