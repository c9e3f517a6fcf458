# Tight clock limits

# Ask for a macro lead beyond the whole insertion delay, which no tree can give.
set macro_lead_min 400
