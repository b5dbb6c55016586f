Proofs of mutant survivors 95 and 102
======================================

These proofs were made on release 1.1's RTL. The sign-off mutant check leaves four survivors. Its own proof gives up after about a minute on a design of this size, so it keeps 95 and 102 as survivors although no bench run sees them. ``make mutant-proof`` applies each of them to a copy of the RTL, synthesizes the copy with the flow's synthesis settings, and runs the equivalence checker against a reference written from the unmutated RTL, at every port of ``weft_tc`` (ROUND_UNITS=2), from a reset of the three domains. The proof script, in ``tools/``, exits 0 only when the checker exits 0.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Verdict
   * - 95
     - ``xgem_byte == 3'd7`` stuck at 1 in port 0's packer, in the logic of ``xgem_left``
     - equivalent, exit 0, certificate accepted by the checker's proof kernel
   * - 102
     - ``issue_head`` stuck at 1 in port 0's scheduler, in the logic of ``req_index``
     - equivalent, exit 0, certificate accepted by the checker's proof kernel

Neither mutant is equal to the RTL at its own module's ports. Mutant 95 changes the packer's ``lane_block_end`` in cycles where ``lane_encrypt`` is low, and 102 changes the scheduler's ``req_block`` in cycles where ``req_valid`` is low, and the reader of each ignores it then. The checker's register pairing cannot follow registers that hold other values in cycles that nobody reads, and without help it ended with no answer (exit 2). Each proof therefore gives the checker a relation between the RTL and the mutant, which it proves along with the ports and does not take on trust:

- 95: copies of ``xgem_left``, ``pick_block_end`` and ``lane_block_end`` as the RTL computes them, and a flag set at the first lane start, kept in the mutant's copy and driving nothing, with four invariants on the mutant's own registers.
- 102: 101 invariants of the form "equal to the RTL's register, or its valid is low", over ``req_index`` and the round units' state, result and S-box registers.

Because the relation adds registers (95) or renames them (102), a second job proves the same netlist equal to the mutant as written, and the script passes only if both jobs pass.

Results, with the proofs sharing the machine with the layout flow:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Level
     - Relation
     - Verdict
     - Time
   * - 95
     - top
     - 95's
     - equivalent, exit 0
     - 82 s, and 17 s for the second job
   * - 102
     - top
     - 102's
     - equivalent, exit 0
     - 173 s, and 112 s for the second job
   * - 95 and 102
     - top
     - none
     - no answer, "no relation between the registers was found", exit 2
     - 754 s and 806 s of a 900 s budget
   * - 95
     - packer alone
     - none
     - not equivalent at ``lane_block_end``
     - 20 s
   * - 102
     - scheduler alone
     - none
     - not equivalent at ``req_block[9]``
     - 3 s
   * - 100, caught by the bench
     - packer alone
     - none
     - not equivalent at ``next_start[10]``, exit 1
     - 97 s
   * - 100, 103 and 0, caught by the bench
     - top
     - none, and 95's or 102's forced onto 100 and 103
     - no answer within 1,800 s, exit 2, which the script reports as a failure
     - 1,359 to 1,800 s

The script fails on the caught mutant 100 with a trace at the packer's level. At the top level no trace of a caught mutant was found within the budget, since a difference there needs a configured, running lane. Those runs ended with no answer, which the script counts as a failure, so it passed nothing that it could not prove.

Not covered: outputs during the eight reset rounds are not compared, and glitches on clocks and resets are not looked for. ``test_mode`` is 0 only during reset, and every input is free after it. The mutants are applied to the RTL source by a script of the project. That they are the sign-off check's mutants rests on the bench, which passes all twelve runs on both copies as the check found, and fails three runs on the caught mutant 100; a proof of the copies against the check's own mutated netlist ended with no answer, because that netlist has lost its register names. The sign-off mutant check still counts 95 and 102 as survivors.

Survivors 19 and 21, in the FCLK controller's scan-enable latch, stay listed as survivors until a test of the test-mode entry and exit rules can observe them.

On release 2.1's RTL (b9ed9a0) the packer compare of survivor 95 is drawn as mutant 96, and 102 is set aside by the check's own rule. ``make mutant-proof`` (``MUTANTS = 96``) ended with no answer there: the search for a relation used up its share of the 1,800 s budget (exit 2 after 1,513 s, "no relation between the registers was found"), while the netlist was proved equal to the mutant as written in 22 s. That run used synthesis's ``read.v`` as the middle design between the RTL and the netlist.

Release 2.1's proofs
--------------------

The log of that run showed the link from the RTL to the middle design proved, with the relation's three maps and four invariants, and the link from the middle design to the netlist not proved. ``read.v`` names its registers by hash, and the checker left them, the gated register banks (``u_lregs.counter``, ``u_lregs.pon_id``, ``u_fregs.length_drop_count``) and the relation's copies without partner. Commit c1f4dc7 makes the middle design the synthesis tool's reference of the mutant with the relation's additions, and writes those additions into a folder of their own, so the second job now compares the netlist with the mutant as written. The relation is unchanged.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Level
     - Relation
     - Verdict
     - Time
   * - 96
     - top
     - 95's
     - equivalent, exit 0
     - 129 s, and 22 s for the second job
   * - 96
     - top
     - none
     - no answer, wall budget spent, exit 2
     - 900 s budget
   * - 0, caught by the bench
     - top
     - 96's forced onto it (``RELATION=xgem_left``)
     - no answer, exit 2, which the script reports as a failure
     - 893 s of a 900 s budget
   * - 96, in a scratch copy of the job
     - top
     - 96's with the term ``s_phase == 2'd1`` dropped from one invariant
     - no answer, exit 2
     - 600 s budget
   * - 10
     - top
     - none
     - no answer, exit 2, "the designs differ after the rounds that each_clock counts, but no difference was found after more ticks"
     - 1,791 s of an 1,800 s budget

Survivor 96 is proved equal to the RTL at every port from reset on release 2.1's RTL. The runs with a wrong or spoiled relation show that the relation is proved by the checker and that a relation that does not hold fails the target.

Survivor 10 changes the FCLK register target's ``acknowledge_error`` and ``acknowledge_data`` in a request that meets a reset of its transfer while the target waits in IDLE. A simulation of the top with a read of ``MAX_SDU`` and an FCLK reset inside the transfer gave ``apb_pslverr`` 1 and zero data on the RTL and on the mutant while ``apb_psel`` stayed high until ``apb_pready``. With ``apb_psel`` and ``apb_penable`` dropped once the bridge had taken the access, and the outputs read at the ``apb_pready`` that followed, the RTL gave ``apb_pslverr`` 1 and zero data, and the mutant ``apb_pslverr`` 0 and the register's old value. A master that keeps to the APB protocol never reads that response, so the survivor is harmless under the protocol but not under free inputs, which is what the checker compares. It stays a survivor. That simulation was a scratch bench and is not kept.
