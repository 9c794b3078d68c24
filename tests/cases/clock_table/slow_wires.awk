/^\*RES/ { resistances = 1 }
/^\*END/ { resistances = 0 }
resistances && NF == 4 { $4 = $4 * 4 }
{ print }
