b89fe489b406cc57dddb70833e366c568f7e186dd557c3092e7283a8de5980df  build/fayette_lin/final/fayette_lin.def
97cacf80cf462e3bf0e555ef3286c18b716f1c7c7c7979007e3074680ceb9aa9  build/fayette_lin/final/fayette_lin.v
514cc88c9db98fcad4d35688ebf1365b87efc70093bb31304c119e02c3abf2a5  build/fayette_lin/final/fayette_lin.spef
117ccab6627d49fbbfcbc8689e266066d4a567951e24c5bd3894f2e836378b6f  build/fayette_lin/final/fayette_lin.odb
98104f320ca009ccd7cefb618fe13e54dadb54756230780a01608d72d9a3480c  build/fayette_lin/synth/fayette_lin.v
c780e384c4bc44bcd441bd2dc19a4bd2467a3ecbe20fed7a84ccbe415ee5a00c  build/fayette_lin/scan_chains.txt
