#!/usr/bin/env python3
# ===========================================================================
# test_model.py : self-test of the pan_mask reference model
# ===========================================================================

import random
import sys
import unittest
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import gen_cases as cases  # noqa: E402
import pan_mask_model as model  # noqa: E402


def payload_of(frame):
    info = model.parse(frame)
    return frame[info.payload_start:info.payload_end]


def masked_text(text, protocol="udp"):
    frame = cases.Packet(text.encode(), protocol=protocol, pad_to=0).build()
    result = model.mask_frame(frame, 0, {})
    return payload_of(result.data).decode()


def recomputed_checksum(frame):
    """The L4 checksum of a frame from scratch, pseudo-header included."""
    info = model.parse(frame)
    ip_start = info.payload_start
    offset = 12
    while model.word(frame, offset) in model.VLAN_TYPES:
        offset += 4
    ip_start = offset + 2
    if model.word(frame, offset) == model.ETHERTYPE_IPV4:
        source, destination = frame[ip_start + 12:ip_start + 16], frame[ip_start + 16:ip_start + 20]
        l4_start = ip_start + 4 * (frame[ip_start] & 0xF)
        end = ip_start + model.word(frame, ip_start + 2)
        protocol = frame[ip_start + 9]
    else:
        source, destination = frame[ip_start + 8:ip_start + 24], frame[ip_start + 24:ip_start + 40]
        l4_start = ip_start + 40
        end = l4_start + model.word(frame, ip_start + 4)
        protocol = frame[ip_start + 6]
    segment = bytearray(frame[l4_start:end])
    segment[info.checksum_offset - l4_start:info.checksum_offset - l4_start + 2] = b"\0\0"
    return cases.l4_checksum(source, destination, protocol, bytes(segment))


class Luhn(unittest.TestCase):
    def test_known_numbers(self):
        for number in ("4111111111111111", "5555555555554444", "378282246310005", "6011111111111117",
                       "4222222222222", "79927398713", "3530111333300000", "4012888888881881"):
            self.assertTrue(model.luhn_ok(list(map(int, number))), number)
        for number in ("4111111111111112", "79927398710", "5555555555554440", "1234567812345678"):
            self.assertFalse(model.luhn_ok(list(map(int, number))), number)


class Masking(unittest.TestCase):
    def test_plain_and_separated(self):
        self.assertEqual(masked_text("pay 4111111111111111 now"), "pay ************1111 now")
        self.assertEqual(masked_text("c=4111 1111 1111 1111;"), "c=**** **** **** 1111;")
        self.assertEqual(masked_text("c=4111-1111-1111-1111;"), "c=****-****-****-1111;")
        self.assertEqual(masked_text("x 4222222222222 y"), "x *********2222 y")
        self.assertEqual(masked_text("x 378282246310005 y"), "x ***********0005 y")

    def test_double_separator_ends_run(self):
        self.assertEqual(masked_text("4111 1111  1111 1111"), "4111 1111  1111 1111")
        self.assertEqual(masked_text("4111 1111 - 1111 1111"), "4111 1111 - 1111 1111")

    def test_separator_before_first_digit(self):
        self.assertEqual(masked_text("a -4111111111111111b"), "a -************1111b")

    def test_trailing_separator_not_in_run(self):
        self.assertEqual(masked_text("4111111111111111 -x"), "************1111 -x")

    def test_longest_suffix_and_long_runs(self):
        # 16-digit suffix valid inside a 19-digit run that is not
        run = "987" + "4111111111111111"
        self.assertFalse(model.luhn_ok(list(map(int, run))))
        self.assertEqual(masked_text("a" + run + "b"), "a987************1111b")
        # A longer valid suffix wins over a shorter one
        rng = random.Random(5)
        for _ in range(200):
            digits = [rng.randrange(10) for _ in range(rng.randrange(13, 40))]
            text = "q" + "".join(map(str, digits)) + "q"
            out = masked_text(text)
            best = next((size for size in range(19, 12, -1) if size <= len(digits) and model.luhn_ok(digits[-size:])), 0)
            expected = "".join(map(str, digits))
            if best:
                start = len(digits) - best
                expected = expected[:start] + "*" * (best - 4) + expected[-4:]
            self.assertEqual(out, "q" + expected + "q")

    def test_short_run_and_other_bytes(self):
        self.assertEqual(masked_text("411111111111 1"), "411111111111 1")
        self.assertEqual(masked_text("41111111.11111111"), "41111111.11111111")

    def test_payload_end_tests_open_run(self):
        self.assertEqual(masked_text("card 4111111111111111"), "card ************1111")
        self.assertEqual(masked_text("card 4111111111111111 "), "card ************1111 ")

    def test_padding_never_examined(self):
        packet = cases.Packet(b"ab", protocol="tcp", pad=b"4111111111111111")
        frame = packet.build()
        self.assertEqual(len(frame), 60)
        result = model.mask_frame(frame, 0, {})
        self.assertEqual(result.data, frame)
        frame = cases.Packet(b"4111111111", protocol="udp", extra=b"111111", pad_to=0).build()
        self.assertEqual(model.mask_frame(frame, 0, {}).data, frame)

    def test_ip_length_cuts_payload(self):
        frame = cases.Packet(b"x4111111111111111", protocol="udp", ip_length_delta=0, extra=b"9" * 20).build()
        result = model.mask_frame(frame, 0, {})
        self.assertEqual(payload_of(result.data), b"x************1111")
        self.assertEqual(result.data[-20:], b"9" * 20)


class FlowCarry(unittest.TestCase):
    def test_split_pan(self):
        pan = "4111111111111111"
        for split in range(17):
            flows = {}
            first = cases.Packet(b"ab" + pan[:split].encode(), protocol="tcp").build()
            second = cases.Packet(pan[split:].encode() + b"z", protocol="udp").build()
            one = model.mask_frame(first, 9, flows)
            two = model.mask_frame(second, 9, flows)
            text = payload_of(one.data)[2:].decode() + payload_of(two.data)[:-1].decode()
            if split >= 13 and model.luhn_ok(list(map(int, pan[:split]))):
                continue
            expected = pan[:split] + "*" * max(0, 12 - split) + pan[max(split, 12):]
            self.assertEqual(text, expected, split)

    def test_carry_state(self):
        flows = {}
        model.mask_frame(cases.Packet(b"a4111 11", protocol="tcp").build(), 3, flows)
        self.assertEqual(flows[3], model.FlowState(True, False, (4, 1, 1, 1, 1, 1)))
        model.mask_frame(cases.Packet(b"a4111 ", protocol="tcp").build(), 4, flows)
        self.assertEqual(flows[4], model.FlowState(True, True, (4, 1, 1, 1)))
        model.mask_frame(cases.Packet(b"1" * 30, protocol="tcp").build(), 5, flows)
        self.assertEqual(len(flows[5].digits), 18)
        model.mask_frame(cases.Packet(b"123x", protocol="tcp").build(), 6, flows)
        self.assertEqual(flows[6], model.FlowState())

    def test_empty_and_pass_through_keep_state(self):
        flows = {}
        model.mask_frame(cases.Packet(b"a41111111", protocol="tcp").build(), 1, flows)
        saved = flows[1]
        model.mask_frame(cases.Packet(b"", protocol="tcp").build(), 1, flows)
        model.mask_frame(cases.Packet(b"11111114", protocol="tcp", fragment=0x2000).build(), 1, flows)
        self.assertEqual(flows[1], saved)
        result = model.mask_frame(cases.Packet(b"11111111z", protocol="udp").build(), 1, flows)
        self.assertEqual(payload_of(result.data), b"****1111z")

    def test_separator_flag_carried(self):
        flows = {}
        model.mask_frame(cases.Packet(b"a4111 1111 1111 ", protocol="tcp").build(), 2, flows)
        result = model.mask_frame(cases.Packet(b" 1111x", protocol="tcp").build(), 2, flows)
        self.assertEqual(payload_of(result.data), b" 1111x")
        flows = {}
        model.mask_frame(cases.Packet(b"a4111 1111 1111 ", protocol="tcp").build(), 2, flows)
        result = model.mask_frame(cases.Packet(b"1111x", protocol="tcp").build(), 2, flows)
        self.assertEqual(payload_of(result.data), b"1111x")
        self.assertEqual(result.empty_matches, 1)

    def test_flows_apart(self):
        flows = {}
        model.mask_frame(cases.Packet(b"a41111111", protocol="tcp").build(), 1, flows)
        model.mask_frame(cases.Packet(b"a99999999", protocol="tcp").build(), 2, flows)
        result = model.mask_frame(cases.Packet(b"11111111z", protocol="tcp").build(), 1, flows)
        self.assertEqual(payload_of(result.data), b"****1111z")


class Checksum(unittest.TestCase):
    def test_against_recomputation(self):
        rng = random.Random(3)
        checked = 0
        for trial in range(600):
            protocol = rng.choice(("tcp", "udp"))
            packet = cases.Packet(cases.pan_text(rng, rng.randrange(1, 400)), protocol=protocol,
                                  ip=rng.choice((4, 6)), vlans=rng.choice(((), ((0x8100, 1),), ((0x88A8, 2), (0x8100, 3)))),
                                  ihl=rng.choice((5, 5, 6, 15)), data_offset=rng.choice((5, 5, 8, 15)),
                                  window=rng.randrange(65536), pad=b"7")
            frame = packet.build()
            self.assertEqual(model.word(frame, model.parse(frame).checksum_offset), recomputed_checksum(frame))
            result = model.mask_frame(frame, 0, {})
            if not result.masked:
                continue
            checked += 1
            got = model.word(result.data, result.parse.checksum_offset)
            want = recomputed_checksum(result.data)
            self.assertNotEqual(got, 0)
            self.assertTrue(got == want or {got, want} == {0, 0xFFFF}, (trial, hex(got), hex(want)))
        self.assertGreater(checked, 300)

    def test_zero_sent_as_ffff(self):
        for protocol in ("tcp", "udp"):
            text = b"pay 4111111111111111 ok"
            for value in range(0x10000):
                if protocol == "tcp":
                    frame = cases.Packet(text, protocol=protocol, window=value).build()
                else:
                    frame = cases.Packet(text, protocol=protocol, sport=value).build()
                result = model.mask_frame(frame, 0, {})
                if model.word(result.data, result.parse.checksum_offset) == 0xFFFF:
                    break
            else:
                self.fail("no result of 0xFFFF")
            self.assertEqual(recomputed_checksum(result.data) in (0, 0xFFFF), True)

    def test_udp_zero_stays(self):
        frame = cases.Packet(b"4111111111111111", protocol="udp", udp_zero=True).build()
        result = model.mask_frame(frame, 0, {})
        self.assertTrue(result.masked)
        self.assertEqual(model.word(result.data, result.parse.checksum_offset), 0)

    def test_unchanged_without_mask(self):
        frame = cases.Packet(b"no card here 1234", protocol="tcp").build()
        self.assertEqual(model.mask_frame(frame, 0, {}).data, frame)
        frame = cases.Packet(b"4111111111111111", protocol="tcp").build()
        self.assertEqual(model.mask_frame(frame, 0, {}, mask_enable=False).data, frame)


class Classes(unittest.TestCase):
    def test_table(self):
        body = b"4111111111111111"
        table = [
            (cases.Packet(body), model.ELIGIBLE),
            (cases.Packet(body, ip=6, protocol="udp", vlans=((0x8100, 1), (0x88A8, 2))), model.ELIGIBLE),
            (cases.Packet(body, ihl=15, data_offset=15), model.ELIGIBLE),
            (cases.Packet(body, fragment=0x2000), model.FRAGMENT),
            (cases.Packet(body, fragment=0x0001), model.FRAGMENT),
            (cases.Packet(body, ip_protocol=1), model.OTHER_PROTOCOL),
            (cases.Packet(body, ip=6, next_header=0), model.OTHER_PROTOCOL),
            (cases.Packet(body, version=5), model.BAD_HEADER),
            (cases.Packet(body, ihl=4), model.BAD_HEADER),
            (cases.Packet(body, data_offset=4), model.BAD_HEADER),
            (cases.Packet(b"", protocol="udp", ip_length_delta=-1), model.BAD_HEADER),
            (cases.Packet(body, cut=14 + 20 + 10, pad_to=0), model.BAD_HEADER),
        ]
        for packet, kind in table:
            self.assertEqual(model.parse(packet.build()).kind, kind)
        self.assertEqual(model.parse(cases.mac_header(0x0806) + body).kind, model.NOT_IP)
        self.assertEqual(model.parse(cases.mac_header(0x0800, ((0x8100, 1),) * 3) + body * 4).kind, model.NOT_IP)

    def test_zero_payload_eligible(self):
        frame = cases.Packet(b"", protocol="tcp").build()
        info = model.parse(frame)
        self.assertTrue(info.eligible)
        self.assertEqual(info.payload_start, info.payload_end)


class Engine(unittest.TestCase):
    def send(self, engine, frame, flow=0):
        return engine.frame(frame, flow)

    def test_drop_after_reset(self):
        engine = model.Engine()
        frame = cases.Packet(b"x4111111111111111y").build()
        self.assertEqual(set(self.send(engine, frame)), {"dropped"})
        self.assertEqual(set(self.send(engine, frame)), {"stored"})
        self.assertEqual(engine.counts["beats_dropped"], len(model.beats_of(frame)))
        self.assertEqual(engine.counts["frames_in"], 1)
        self.assertEqual(engine.counts["pans_masked"], 1)
        self.assertEqual(engine.counts["frames_rewritten"], 1)

    def test_truncation(self):
        engine = model.Engine()
        engine.beat(b"\0" * 16, 16, 0, True)
        frame = cases.Packet(b"a" * 9300).build()
        fates = self.send(engine, frame)
        self.assertEqual(fates.count("stored"), 576)
        self.assertEqual(engine.results[-1].beats, 576)
        self.assertEqual(len(engine.results[-1].data), 9216)
        self.assertEqual(engine.counts["frames_truncated"], 1)
        self.send(engine, cases.Packet(b"a" * (9216 - 54)).build())
        self.assertEqual(engine.counts["frames_truncated"], 1)
        self.assertEqual(engine.results[-1].beats, 576)

    def test_passed_count(self):
        engine = model.Engine()
        engine.beat(b"\0" * 16, 16, 0, True)
        self.send(engine, cases.mac_header(0x0806) + b"4111111111111111" * 3)
        self.assertEqual(engine.counts["frames_passed"], 1)
        self.assertEqual(engine.results[-1].masked, [])


if __name__ == "__main__":
    unittest.main(verbosity=1)
