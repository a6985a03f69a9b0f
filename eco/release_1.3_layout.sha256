431e7dec40cead1149746a200440e226095a9bdc193075583e6976ca83d2ad43  6_final.def
5a570c3a44636cea9ced52632f2f971e6ea640bbbdf45bab7cb3b1d4d395c780  6_final.v
