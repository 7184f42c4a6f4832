../../match/power/macro0.lib