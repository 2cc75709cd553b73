Runs
====

One row for each run that decided something, newest last. Slack in ps at
SS (setup) and FF (hold) unless the row says otherwise; area is the placed
cells, taps and macros over the core. DRC counts the router's own markers,
but for sign-off rows, which count the deck's.

============================ ============ ========== ======= ======== ======== ========= ===== ======== ===============================
Run                          Level        Stage      WNS     TNS      Hold     Overflow  DRC   Util     Record
============================ ============ ========== ======= ======== ======== ========= ===== ======== ===============================
bank trial placement         ptm_bank     legalized  +49.8   0        +37.5 SS n/a       n/a   53.9%    ideal clocks, bank-trial-place
top trial placement          coney_ptm    placed     +38.2   0        -20.9 SS 28 edges  n/a   85% top  placeholder bank, top-trial
top trial clock tree         coney_ptm    tree       n/a     n/a      n/a      28 edges  n/a   n/a      top-trial
bank first route             ptm_bank     sign-off   +92.3   0        +12.4    0         0     55.2%    bank-first-route
bank sign-off, 1fabb5f       ptm_bank     sign-off   +71.6   0        +11.3    0         0     55.3%    bank-signoff
bank sign-off, 2349849       ptm_bank     PASS       +71.6   0        +11.3    0         0     55.3%    bank-signoff
top first route attempt      coney_ptm    routed     +24.2   0        -8.4     74 edges  n/a   n/a      top-first-route
bank sign-off, rebuilt       ptm_bank     PASS       +71.6   0        +11.3    0         0     55.3%    bank-signoff
top route, a6bb7e9           coney_ptm    routed     +69.9   0        +6.8     0         0     84%      top-route-closure
top sign-off, a6bb7e9        coney_ptm    FAIL       +70.4   0        +6.2     n/a       30759 83.8%    top-signoff
hand-off views, a6bb7e9      both, flat   hand-off   +39.4   n/a      +6.8     n/a       n/a   n/a      handoff-timing
bank clock and hold c91d265  ptm_bank     sign-off   +97.2   0        +14.4    0         0     54.8%    bank-clock-hold
bank signoff walker 87ccb47  ptm_bank     PASS       +97.9   0        +13.3    0         0     n/a      bank-clock-hold, taken back
top scan enable e7cdc1a      coney_ptm    sign-off   +67.6   0        +6.7     0         0     n/a      top-scan-enable
top grid laid in 6c0924f     coney_ptm    ir only    n/a     n/a      n/a      n/a       n/a   n/a      top-grid
top routes walker's bank     coney_ptm    routed     n/a     n/a      n/a      n/a       33+   n/a      top-route-walker
bank signoff walker 7d36e9e  ptm_bank     PASS       +71.5   0        +11.5    0         0     55.5%    bank-signoff
top signoff walker c1c99e5   coney_ptm    FAIL       -51.8   n/a      -1.3 sh  n/a       29    83.8%    top-signoff
hand-off SDCs, bank 2172aae  ptm_bank     hand-off   +65.9   n/a      +12.4    n/a       n/a   n/a      handoff-sdc
bench tests for survivors    coney_ptm    bench      n/a     n/a      n/a      n/a       n/a   n/a      bench-mutants
top mouths and tree (a)-(l)  coney_ptm    routed     n/a     n/a      n/a      0         0+    n/a      top-route-mouths
top sign-off (e), a8799b7    coney_ptm    OPEN       pass    0        pass     0         0     n/a      top-route-mouths
top sign-off (k), 6ec10d4    coney_ptm    OPEN       +19.7   0        +3.4     0         0     n/a      top-route-mouths
release make signoff dfda53e both         sign-off   +19.7   0        +3.4     0         0     n/a      release-1.0
top (m), trunk by the straps coney_ptm    OPEN       +14.0   0        +7.0     0         0     n/a      top-route-mouths
release make signoff ea70afc both         sign-off   +14.0   0        +7.0     0         0     n/a      release-1.0
top, two edge rows removed   coney_ptm    finish     -61.7   -517.4   +8.3     0         0     n/a      top-die-edges, 3 threads
top, edge rows removed       coney_ptm    finish     +28.8   0        +15.0    0         0     n/a      top-die-edges, 3 threads
bank SLVT tree 3bfff8b       ptm_bank     PASS       +84.1   0        +10.7    0         0     55.1%    bank-clock-slvt
top n1, stacks in channels   coney_ptm    ir only    n/a     n/a      n/a      n/a       0     n/a      top-mouth-supply
top n4a, groups on the taps  coney_ptm    routed     +44.7   0        +6.5     n/a       0     n/a      top-clock-balance
top n7, 1.1 trees            coney_ptm    ir only    +31.2   0        n/a      n/a       0     n/a      top-mouth-supply
top n9, stacks in strips     coney_ptm    timing     +25.3   0        +2.6     n/a       0     n/a      top-mouth-supply
release make signoff bfc928e both         sign-off   +25.3   0        +2.6     0         0     n/a      release-1.1
top p1, margin and stages    coney_ptm    sign-off   -1.9    -1.9     +10.4    0         0     n/a      top-clock-balance, top-die-edges
top p1 with final pass       coney_ptm    sign-off   +9.9    0        +10.4    0         0     n/a      top-clock-balance
top m1, no island rows       coney_ptm    sign-off   +56.9   0        +6.9     0         0     n/a      top-mouth-supply
top --record, ccd3aaa        coney_ptm    PASS       +56.9   0        +6.9     0         0     n/a      release-1.1
release make signoff 3be690a both         sign-off   +56.9   0        +6.9     0         0     n/a      release-1.1
top shift reference reading  coney_ptm    readings   n/a     n/a      +7.7 sh  n/a       n/a   n/a      top-shift-reference
top trunk width reading      coney_ptm    readings   n/a     n/a      n/a      n/a       n/a   n/a      top-trunk-width
ECO 1 bank, --record         ptm_bank     PASS       +83.7   0        +10.7    0         0     n/a      eco1
ECO 1 top, --record          coney_ptm    PASS       +56.9   0        +6.9     0         0     n/a      eco1
release make signoff 29789e2 all four     sign-off   +56.9   0        +6.9     0         0     n/a      release-1.2
top cell breakdown (1.2)     coney_ptm    readings   n/a     n/a      n/a      n/a       n/a   n/a      top-cell-breakdown
top 1.3, --record 0b9f38c    coney_ptm    PASS       +59.6   0        +8.2     0         0     n/a      top-recovery
bench new cases on 504081c   coney_ptm    bench      n/a     n/a      n/a      n/a       n/a   n/a      release-1.4, fails as meant
top 1.4, first clock step    coney_ptm    clock      n/a     n/a      n/a      n/a       n/a   n/a      release-1.4, +16.0 ps at FF
top 1.4, stages on roots     coney_ptm    routed     n/a     n/a      n/a      n/a       91    n/a      release-1.4
top 1.4, final pass sizing   coney_ptm    finish     n/a     n/a      -4.2 sh  n/a       n/a   n/a      release-1.4
bank 1.4, --record 6d23556   ptm_bank     PASS       +81.9   0        +10.8    0         0     55.1%    release-1.4
top 1.4, --record 6d23556    coney_ptm    PASS       +44.1   0        +7.4     0         0     83.8%    release-1.4
release make signoff 6d23556 both         sign-off   +44.1   0        +7.4     0         0     n/a      release-1.4
bench map write, 44890ec      coney_ptm    bench      n/a     n/a      n/a      n/a       n/a   n/a      bench-map-write, fails as meant
release make signoff 44890ec both         sign-off   +44.1   0        +7.4     0         0     n/a      bench-map-write
============================ ============ ========== ======= ======== ======== ========= ===== ======== ===============================
