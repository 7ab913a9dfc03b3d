// Receiver package

package pucch_pkg;

    // combining lanes per partition
    parameter int LANES = 2;

    // users per carrier and slot
    parameter int MAX_USERS = 36;

    // unused bins below which a PRB gets the scaled identity
    parameter int MIN_UNUSED_BINS = 16;

    // scan chains
    parameter int CARRIER_CHAINS = 20;
    parameter int TOP_CHAINS = 12;
    parameter int SCAN_CHAINS = 4 * CARRIER_CHAINS + TOP_CHAINS;

endpackage
