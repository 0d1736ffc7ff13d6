s/\<lane3_valid\>/lane3_ready/g
