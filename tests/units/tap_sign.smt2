; The tap's cross products, release 3.1's form against the form with the
; conjugate's sign on the basis factor. a is an 18-bit operand part and s a
; 17-bit basis sum or difference. With the conjugate's select on a side the
; two forms multiply the same values (check 1), and with it off they are
; (-a) s against a (-s), which checks 2 to 4 take apart: the negated
; operand and factor sign-extend to the negated words, and (-A) B = A (-B)
; modulo 2^35. Every check must give unsat.
(set-logic QF_BV)
(declare-const a (_ BitVec 18))
(declare-const s (_ BitVec 17))
(declare-const A (_ BitVec 35))
(declare-const B (_ BitVec 35))

; 1. The same operands through either width
(push 1)
(assert (not (= (bvmul ((_ sign_extend 16) ((_ sign_extend 1) a)) ((_ sign_extend 18) s))
                (bvmul ((_ sign_extend 17) a) ((_ sign_extend 17) ((_ sign_extend 1) s))))))
(check-sat)
(pop 1)

; 2. The negated operand on 19 bits
(push 1)
(assert (not (= ((_ sign_extend 16) (bvneg ((_ sign_extend 1) a))) (bvneg ((_ sign_extend 17) a)))))
(check-sat)
(pop 1)

; 3. The negated factor on 18 bits
(push 1)
(assert (not (= ((_ sign_extend 17) (bvneg ((_ sign_extend 1) s))) (bvneg ((_ sign_extend 18) s)))))
(check-sat)
(pop 1)

; 4. The sign moves across the product
(push 1)
(assert (not (= (bvmul (bvneg A) B) (bvmul A (bvneg B)))))
(check-sat)
(pop 1)
