# a SPEF view renamed to fetx_damaged, timed in ps, with mac_ready turned into an input and
# without the parasitics of lane3_valid
/^\*DESIGN / { print "*DESIGN \"fetx_damaged\""; next }
/^\*T_UNIT / { print "*T_UNIT 1 PS"; next }
/^\*PORTS/ { ports = 1 }
/^\*D_NET/ { ports = 0 }
ports && $1 == "mac_ready" { $2 = "I" }
/^\*[0-9]+ / && $2 == "lane3_valid" { dropped = $1 }
$1 == "*D_NET" && ($2 == dropped || $2 == "lane3_valid") { skip = 1 }
skip { if ($1 == "*END") skip = 0; next }
{ print }
