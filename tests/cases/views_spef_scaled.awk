# a SPEF view whole but for the first net, whose total capacitance is ten times its own
$1 == "*D_NET" && !scaled { $3 = $3 * 10; scaled = 1 }
{ print }
