# Egress lanes on Metal2 alone
/^   \* - egress lanes$/,/^   \* - egress ports$/s/^     - Metal3, Metal5$/     - Metal2/
