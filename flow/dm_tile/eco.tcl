# dm_tile ECO: at most two rounds of the common repairs
set eco_rounds 2
